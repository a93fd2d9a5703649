First whole sign-off run
========================

The routed design of backend-1, rebuilt from the committed RTL with ``make final``, was given the whole ``signoff run signoff/motala_iq.toml`` at 8 cores. It took 12.5 minutes and ended in SIGNOFF FAIL: 24 checks passed, and structure, drc, lvs, ir and record failed. Setup slack was +73.5 ps at SS and hold +11.3 ps at FF, power 114 mW at TT on the workload, coverage 100% of lines and 98.9% of branches, and mutants 90% and 100%.

Structure
---------

::

    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": rp_wdata[16], ...

No register field that can be written lies above bit 15, while the port is 32 bits wide. The bits are listed under ``[[allow]]`` with that reason, and the check then passed.

DRC and LVS
-----------

::

    fail gds/cells: 268652 cells differ between the GDS and the database: FILLER_101_100 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
    fail rule/LIG.LISD.S.9A: 69466 of 'Min. vertical spacing between LIG and GATE ...'; stock blocks have none

The GDS merge read the DEF with the technology LEF alone. Without the cell LEFs the reader made dummy cells of unknown size, so every cell in a flipped row was mirrored about the wrong axis and overlapped its neighbours. The merge now reads the three cell LEFs and the macro LEF. LVS then passed on the rebuilt GDS.

IR drop
-------

::

    fail drop/VDD: 17.148 % (at most 3), 120 mV at u_bank1.u_ram3.u_macro (75.562, 25.824)
    fail drop/VSS: 34.982 % (at most 3), 245 mV at u_bank2.u_ram2.u_macro (100.78, 25.056)

Of the 114 mW, 95 mW is in the sixteen macros. Each macro counts 4.45 mW from the clock-pin energy of the kit's Liberty view, charged on both ungated clocks every cycle, and the sign-off command adds the specification's 1.5 mW on top, so a macro draws 6 mW where the specification plans 1.5 mW. Standard cells alone drop 35 mV on VDD and 49 mV on VSS, worst in the south band around the macro row, and single macro pins drop up to 245 mV. The grid was redesigned after this run.

Record
------

``runs/signoff.csv`` had no row yet. It is written by a run with ``--record``.
