#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CONTROLS = ["rpt_valid", "rpt_last", "tx_strobe", "ring_busy", "ring_done", "ring_error"]

parser = argparse.ArgumentParser(description="four-state reset simulation of the top's netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--block", default="mer_top")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--ring-cycles", type=int, default=300, help="ring cycles after the ring reset ends")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

started = time.time()
os.makedirs(arguments.work, exist_ok=True)
netlists = [arguments.netlist, arguments.partition_netlist]
for path in netlists:
    if not os.path.exists(path):
        netlist_sim.fail("FAIL: no netlist %s" % path)
ports = netlist_sim.top_ports(arguments.netlist, arguments.block)
names = [name for direction, name, width in ports]
for name in CONTROLS + ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "adc_data", "rpt_ready"]:
    if name not in names:
        netlist_sim.fail("FAIL: %s has no port %s" % (arguments.block, name))

# quiet inputs: every sample at mid-scale, the host ready and idle, scan off
connections = []
for direction, name, width in ports:
    if name in ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n") or name in CONTROLS:
        connections.append(".%s(%s)" % (name, name))
    elif name == "adc_data":
        connections.append(".adc_data({%d{12'h800}})" % (width // 12))
    elif name == "rpt_ready":
        connections.append(".rpt_ready(1'b1)")
    elif direction == "input":
        connections.append(".%s(%d'd0)" % (name, width))
    else:
        connections.append(".%s()" % name)

# Every register starts unknown. Both resets are low from time 0 for their minimum lengths.
# The controls are read 1 ns after the resets fall, before any clock edge, where only the
# asynchronous reset can have set them, and then at every falling edge of either clock.
core_reset_ns = 120
ring_reset_ns = 160
end_ns = ring_reset_ns + 40 * arguments.ring_cycles
bench_path = os.path.join(arguments.work, "xsim_tb.sv")
samples = " or ".join("negedge %s" % clock for clock in ("clk_core", "clk_ring"))
with open(bench_path, "w") as bench:
    bench.write("""`timescale 1ns/10ps
module xsim_tb;
    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_ring_n = 1'b0;
    wire %(controls)s;

    %(block)s dut (
        %(connections)s
    );

    always #3.75 clk_core = ~clk_core;

    initial begin
        #13;
        forever #20 clk_ring = ~clk_ring;
    end

    initial begin
        #%(core_reset)d rst_core_n = 1'b1;
    end

    initial begin
        #%(ring_reset)d rst_ring_n = 1'b1;
    end

    task sample;
        $display("sample %%0t %%b %%b %%b", $realtime, {%(controls)s}, rst_core_n, rst_ring_n);
    endtask

    initial begin
        $timeformat(-9, 2, "", 0);
        #1 sample;
    end

    always @(%(samples)s) sample;

    initial begin
        #%(end)d;
        $display("reset simulation done");
        $finish;
    end
endmodule
""" % {"controls": ", ".join(CONTROLS), "block": arguments.block, "connections": ",\n        ".join(connections),
       "core_reset": core_reset_ns, "ring_reset": ring_reset_ns, "samples": samples, "end": end_ns})

models = netlist_sim.write_cell_view(os.path.join(arguments.work, "sg13g2_cells.v"))
models += netlist_sim.memory_models(netlists)
program = os.path.join(arguments.work, "xsim_tb.vvp")
simulation_log = os.path.join(arguments.work, "simulate.log")
netlist_sim.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xsim_tb", "-o", program, bench_path] + netlists + models,
                os.path.join(arguments.work, "compile.log"), arguments.timeout)
compiled = time.time()
netlist_sim.run(["vvp", "-n", program], simulation_log, arguments.timeout)
simulated = time.time()

# per control: unknown samples while the resets are held and after they end
counts = {name: {"held": 0, "released": 0, "first": None} for name in CONTROLS}
total = {"held": 0, "released": 0}
done = False
with open(simulation_log) as log:
    for line in log:
        if line.startswith("reset simulation done"):
            done = True
        match = re.match(r"sample (\S+) (\S+) (\S) (\S)", line)
        if not match:
            continue
        values = match.group(2)
        phase = "held" if match.group(3) == "0" or match.group(4) == "0" else "released"
        total[phase] += 1
        for index, name in enumerate(CONTROLS):
            if values[index] not in "01":
                counts[name][phase] += 1
                if counts[name]["first"] is None:
                    counts[name]["first"] = "%s at %s ns" % (values[index], match.group(1))
if not done or total["held"] == 0 or total["released"] == 0:
    netlist_sim.fail("FAIL: the reset simulation did not run to its end (log %s)" % simulation_log)

failures = [name for name in CONTROLS if counts[name]["held"] or counts[name]["released"]]
result = "PASS" if not failures else "FAIL"
summary = "reset xsim %s: %d of %d controls unknown, %d samples with a reset held, %d after, compile %.0f s, simulation %.0f s" % (
    result, len(failures), len(CONTROLS), total["held"], total["released"], compiled - started, simulated - compiled)
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("netlist %s\npartition netlist %s\n" % (os.path.abspath(arguments.netlist), os.path.abspath(arguments.partition_netlist)))
    report.write("all registers and memories unknown at 0 ns, rst_core_n low to %d ns, rst_ring_n low to %d ns, "
                 "then %d ring cycles with quiet inputs, Icarus with the kit's models\n\n" % (core_reset_ns, ring_reset_ns, arguments.ring_cycles))
    report.write("%-11s %13s %14s  %s\n" % ("output", "unknown held", "unknown after", "first unknown"))
    for name in CONTROLS:
        report.write("%-11s %13d %14d  %s\n" % (name, counts[name]["held"], counts[name]["released"], counts[name]["first"] or "none"))
    report.write("\n%s\n" % summary)
for name in failures:
    print("%s: unknown in %d samples with a reset held and %d after, first %s" % (
        name, counts[name]["held"], counts[name]["released"], counts[name]["first"]))
print(summary)
sys.exit(1 if failures else 0)
