#!/usr/bin/env python3
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a netlist")
parser.add_argument("--block", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt of the block")
parser.add_argument("--partition-netlist")
parser.add_argument("--partition-chains")
parser.add_argument("--partition-name", default="mer_part")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

started = time.time()
os.makedirs(arguments.work, exist_ok=True)
netlists = [arguments.netlist]
for path in (arguments.netlist, arguments.partition_netlist):
    if path and not os.path.exists(path):
        netlist_sim.fail("FAIL: no netlist %s" % path)

# expected lengths: the block's own chains, and each partition's chains on the ports 8P to 8P+7
expected = netlist_sim.read_chain_report(arguments.chains)
if arguments.partition_netlist:
    netlists.append(arguments.partition_netlist)
    partition_lengths = netlist_sim.read_chain_report(arguments.partition_chains)
    width = max(partition_lengths) + 1
    with open(arguments.netlist) as text:
        instances = text.read().count("\n %s " % arguments.partition_name)
    for partition in range(instances):
        for chain, length in partition_lengths.items():
            expected[partition * width + chain] = length

ports = netlist_sim.top_ports(arguments.netlist, arguments.block)
widths = {name: width for direction, name, width in ports}
for name in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk_core", "clk_ring", "rst_core_n", "rst_ring_n"):
    if name not in widths:
        netlist_sim.fail("FAIL: %s has no port %s" % (arguments.block, name))
chains = widths["scan_in"]
missing = [chain for chain in range(chains) if chain not in expected]
if missing:
    netlist_sim.fail("FAIL: no reported length for chains %s" % missing)

# stimulus: zeros that flush the chains, one walking one, zeros, then 0011 repeated; the one
# and the phase of the 0011 run differ from chain to chain, so crossed chains show too
longest = max(expected[chain] for chain in range(chains))
flush = longest + 16
alternating = 2 * longest + 16
walk_start = flush
sequence_start = walk_start + chains + longest + 16
cycles = sequence_start + alternating + longest + 16
stimulus = [[0] * cycles for chain in range(chains)]
for chain in range(chains):
    stimulus[chain][walk_start + chain] = 1
    for offset in range(alternating):
        stimulus[chain][sequence_start + offset] = ((offset + chain) >> 1) & 1

stimulus_path = os.path.join(arguments.work, "scan_in.txt")
with open(stimulus_path, "w") as text:
    for cycle in range(cycles):
        text.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

# bench: shift mode with both clocks at 40 ns, resets inactive, other inputs low; scan_in
# changes at the falling edge and scan_out is read 1 ns before the rising edge
connections = []
for direction, name, width in ports:
    if name in ("clk_core", "clk_ring"):
        connections.append(".%s(clock)" % name)
    elif name in ("scan_en", "scan_mode", "rst_core_n", "rst_ring_n"):
        connections.append(".%s(1'b1)" % name)
    elif name in ("scan_in", "scan_out"):
        connections.append(".%s(%s)" % (name, name))
    elif direction == "input":
        connections.append(".%s(%d'd0)" % (name, width))
    else:
        connections.append(".%s()" % name)
output_path = os.path.join(arguments.work, "scan_out.txt")
bench_path = os.path.join(arguments.work, "scan_tb.sv")
with open(bench_path, "w") as bench:
    bench.write("""`timescale 1ns/10ps
module scan_tb;
    reg clock = 1'b0;
    reg [%(last)d:0] scan_in;
    wire [%(last)d:0] scan_out;
    reg [%(last)d:0] stimulus [0:%(final)d];
    integer cycle;
    integer log;

    %(block)s dut (
        %(connections)s
    );

    always #20 clock = ~clock;

    initial begin
        $readmemb("%(stimulus)s", stimulus);
        log = $fopen("%(output)s", "w");
        for (cycle = 0; cycle < %(cycles)d; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #19;
            $fwrite(log, "%%b\\n", scan_out);
            #21;
        end
        $fclose(log);
        $display("scan shift: %(cycles)d cycles done");
        $finish;
    end
endmodule
""" % {"last": chains - 1, "final": cycles - 1, "block": arguments.block,
       "connections": ",\n        ".join(connections), "stimulus": os.path.abspath(stimulus_path),
       "output": os.path.abspath(output_path), "cycles": cycles})

# Icarus with the kit's cell and memory models
models = netlist_sim.write_cell_view(os.path.join(arguments.work, "sg13g2_cells.v"))
models += netlist_sim.memory_models(netlists)
program = os.path.join(arguments.work, "scan_tb.vvp")
if os.path.exists(output_path):
    os.remove(output_path)
netlist_sim.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", program, bench_path] + netlists + models,
                os.path.join(arguments.work, "compile.log"), arguments.timeout)
compiled = time.time()
netlist_sim.run(["vvp", "-n", program], os.path.join(arguments.work, "simulate.log"), arguments.timeout)
simulated = time.time()

with open(output_path) as text:
    lines = [line.strip() for line in text if line.strip()]
if len(lines) != cycles:
    netlist_sim.fail("FAIL: the bench recorded %d of %d cycles" % (len(lines), cycles))
observed = [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]

# per chain: the walking one gives the measured length, and every bit from the reported
# length on must equal the bit shifted in that many cycles earlier
rows = []
failures = 0
for chain in range(chains):
    length = expected[chain]
    measured = None
    for cycle in range(walk_start + chain, sequence_start):
        if observed[chain][cycle] != "0":
            if observed[chain][cycle] == "1":
                measured = cycle - walk_start - chain
            break
    mismatches = 0
    unknown = 0
    for cycle in range(length, cycles):
        value = observed[chain][cycle]
        if value not in "01":
            unknown += 1
        elif int(value) != stimulus[chain][cycle - length]:
            mismatches += 1
    passed = measured == length and mismatches == 0 and unknown == 0
    failures += not passed
    rows.append((chain, length, "none" if measured is None else str(measured), mismatches, unknown, "pass" if passed else "FAIL"))

result = "PASS" if failures == 0 else "FAIL"
summary = "scan shift %s: %d chains, %d failed, %d cycles, compile %.0f s, simulation %.0f s" % (
    result, chains, failures, cycles, compiled - started, simulated - compiled)
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("netlist %s\n" % os.path.abspath(arguments.netlist))
    if arguments.partition_netlist:
        report.write("partition netlist %s\n" % os.path.abspath(arguments.partition_netlist))
    report.write("shift mode, both clocks 40 ns, %d cycles, Icarus with the kit's models\n\n" % cycles)
    report.write("%-6s %9s %9s %11s %8s %7s\n" % ("chain", "reported", "measured", "mismatches", "unknown", "result"))
    for row in rows:
        report.write("%-6d %9d %9s %11d %8d %7s\n" % row)
    report.write("\n%s\n" % summary)
for row in rows:
    if row[5] != "pass":
        print("chain %d: reported %d, measured %s, %d mismatches, %d unknown" % row[:5])
print(summary)
sys.exit(failures != 0)
