set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set nldm $platform/lib/NLDM
set_thread_count 4

# libraries of one corner, as sign-off reads them
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $nldm/fakeregfile_32x46.lib
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]

# Worst slack at each changed register input and at the driver of each touched net that the layout
# has. A net that this layout lacks, or whose driver no path reaches (a tie cell), prints '-'.
set file [open $::env(TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file
set ::clock_tree_built 1

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} { return - }
  return [format %.1f $value]
}

foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach line $touched {
    lassign $line kind name
    set pin {}
    if {$kind eq "pin"} {
      set pin [get_pins -quiet [string map {\\ ""} $name]]
      if {[llength $pin] != 1} { error "no pin $name" }
    } else {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] }
        }
      }
    }
    if {[llength $pin] == 1} {
      set setup [slack_text [get_property $pin slack_max]]
      set hold [slack_text [get_property $pin slack_min]]
    } else {
      set setup -
      set hold -
    }
    puts [format "%s %-5s %-4s %-44s %9s %9s" $corner $mode $kind [string map {\\ ""} $name] $setup $hold]
  }
}
