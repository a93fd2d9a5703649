"""Traces the scan chains of a netlist and writes a testbench that shifts a pattern through each."""

import argparse
import os
import sys

from netlist import Netlist, NetlistError

OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL scan chains: {text}")
    sys.exit(1)


try:
    netlist = Netlist(arguments.netlist, arguments.top)
except (OSError, NetlistError, ValueError) as error:
    fail(f"netlist {arguments.netlist}: {error}")

drivers = netlist.drivers(lambda cell: OUTPUTS)
aliases = {}
for left, right in netlist.assigns:
    aliases[left] = right


def driver(net):
    while net in aliases and net not in drivers:
        net = aliases[net]
    return net, drivers.get(net)


# each chain backwards from its output port
chains = []
for chain in range(arguments.chains):
    source = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        net, found = driver(net)
        if net == source:
            break
        if found is None:
            fail(f"chain {chain}: net {net} has no driver, {len(flops)} flops from scan_out")
        name, pin = found
        if name in seen:
            fail(f"chain {chain}: loop at {name}")
        seen.add(name)
        cell, pins = netlist.instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB", "CKBUF")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: {name} ({cell}) drives {net}, which is no scan path")
        if not net:
            fail(f"chain {chain}: {name} has an open input")
    if not flops:
        fail(f"chain {chain}: no flops between scan_in and scan_out")
    chains.append((len(flops), inversions % 2))
    print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")

# testbench
inputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "input"}
outputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "output"}
for name in ("clk", "scan_en", "scan_in"):
    if name not in inputs:
        fail(f"no input port {name}")
if "scan_out" not in outputs:
    fail("no output port scan_out")


def declaration(kind, name, width):
    if width == [0, 0]:
        return f"  {kind} {name};"
    return f"  {kind} [{width[0]}:{width[1]}] {name};"


longest = max(length for length, _ in chains)
cycles = longest + 64
lines = ["`timescale 1ns/10ps", "module scan_tb;"]
for name, width in sorted(inputs.items()):
    lines.append(declaration("logic", name, width))
for name, width in sorted(outputs.items()):
    lines.append(declaration("wire", name, width))
connections = ",\n".join(f"    .{name}({name})" for name in sorted(list(inputs) + list(outputs)))
lines.append(f"  {arguments.top} dut (\n{connections}\n  );")
lines.append(f"  int length [{arguments.chains}] = '{{{', '.join(str(length) for length, _ in chains)}}};")
lines.append(f"  bit flip [{arguments.chains}] = '{{{', '.join(str(flip) for _, flip in chains)}}};")
lines.append(f"""  bit sent [{arguments.chains}][{cycles}];
  int errors;
  int checked;
  bit [15:0] lfsr;

  initial begin
    errors = 0;
    checked = 0;
    lfsr = 16'hace1;
{chr(10).join(f"    {name} = '0;" for name in sorted(inputs))}
    scan_en = 1'b1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {arguments.chains}; chain++) begin
        lfsr = {{lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}};
        sent[chain][cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
      #5 clk = 1'b1;
      #3;
      for (int chain = 0; chain < {arguments.chains}; chain++) begin
        if (cycle >= length[chain] - 1) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain] + 1] ^ flip[chain])) begin
            errors++;
            if (errors <= 20)
              $display("scan_out[%0d] at cycle %0d is %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain] + 1] ^ flip[chain]);
          end
        end
      end
      #2 clk = 1'b0;
    end
    $display("scan shift: %0d bits checked over {arguments.chains} chains, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("FAIL scan shift");
    end else begin
      $display("PASS scan shift");
    end
    $finish;
  end
endmodule""")
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "scan_tb.sv"), "w") as bench:
    bench.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.out, "scan_tb.f"), "w") as files:
    for path in arguments.models + [arguments.netlist, os.path.join(arguments.out, "scan_tb.sv")]:
        files.write(os.path.abspath(path) + "\n")
print(f"wrote {arguments.out}/scan_tb.sv, {cycles} cycles")
