import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
RTL = os.path.join(ROOT, "rtl")


def edit(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"prove_survivors: expected one '{old.strip()}' in the RTL")
    return text.replace(old, new)


def rtl(name):
    with open(os.path.join(RTL, name)) as handle:
        return handle.read()


# copies of the RTL with one change each, named after the survivor they model
def mutant_sources():
    sources = {}

    text = rtl("mer_shot_input.v")
    text = edit(text, "module mer_shot_input #(", "module mer_shot_input_mutant #(")
    text = edit(text, "            readback_shot <= 1'b0;\n", "")
    text = edit(text, "            readback_shot <= shot_readback;\n", "")
    lost = edit(text, "    // readback level per channel", "    always @(posedge clk) begin\n"
                "        readback_shot <= shot_readback;\n    end\n\n    // readback level per channel")
    sources["mer_shot_input_mutant.v"] = lost

    # bad input: start loses its reset as well, which must show at the outputs
    text = edit(text, "            start <= 1'b0;\n", "")
    text = edit(text, "            start <= shot_start;\n", "")
    sources["bad/mer_shot_input_mutant.v"] = edit(
        text, "    // readback level per channel", "    always @(posedge clk) begin\n"
        "        readback_shot <= shot_readback;\n        start <= shot_start;\n    end\n\n"
        "    // readback level per channel")

    text = rtl("mer_correlation_sum.v")
    text = edit(text, "module mer_correlation_sum (", "module mer_correlation_sum_mutant (")
    sources["mer_correlation_sum_mutant.v"] = edit(
        text, "    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n"
        "            total <= 18'd0;\n        end else begin\n            total <= total_next;\n"
        "        end\n    end", "    always @(posedge clk) begin\n        total <= total_next;\n    end")

    # the partition's draw changes the even phase only, so the odd phase keeps its reset
    text = rtl("mer_correlation_sum.v")
    text = edit(text, "module mer_correlation_sum (", "module mer_correlation_sum_phase #(\n    parameter LOST_RESET = 1\n) (")
    sources["mer_correlation_sum_phase.v"] = edit(
        text, "    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n"
        "            total <= 18'd0;\n        end else begin\n            total <= total_next;\n"
        "        end\n    end", "    if (LOST_RESET) begin : lost\n        always @(posedge clk) begin\n"
        "            total <= total_next;\n        end\n    end else begin : kept\n"
        "        always @(posedge clk or negedge rst_n) begin\n            if (!rst_n) begin\n"
        "                total <= 18'd0;\n            end else begin\n                total <= total_next;\n"
        "            end\n        end\n    end")

    # the middle vector of the registered carry-save sum without its reset
    text = rtl("mer_correlation_sum.v")
    text = edit(text, "module mer_correlation_sum (", "module mer_correlation_sum_stage (")
    text = edit(text, "            stage_b <= 18'd0;\n", "")
    text = edit(text, "            stage_b <= {level5_carry[16:0], 1'b0};\n", "")
    sources["mer_correlation_sum_stage.v"] = edit(
        text, "    // level 6 and the final adder", "    always @(posedge clk) begin\n"
        "        stage_b <= {level5_carry[16:0], 1'b0};\n    end\n\n    // level 6 and the final adder")

    # bad input: bit 1 of that vector stuck at 0, which leaves the sum short by 2 whenever the bit is set
    sources["bad/mer_correlation_sum_stage.v"] = edit(
        text, "    // level 6 and the final adder", "    always @(posedge clk) begin\n"
        "        stage_b <= {level5_carry[16:1], 1'b0, 1'b0};\n    end\n\n    // level 6 and the final adder")

    text = rtl("mer_correlator.v")
    text = edit(text, "module mer_correlator (", "module mer_correlator_mutant (")
    sources["mer_correlator_mutant.v"] = edit(text, "            mer_correlation_sum u_sum (",
                                              "            mer_correlation_sum_phase #(.LOST_RESET(phase == 0)) u_sum (")

    # the frame data register reloads during a held frame, the other frame registers keep the hold
    text = rtl("mer_ring_node.v")
    text = edit(text, "module mer_ring_node #(", "module mer_ring_node_mutant #(")
    text = edit(text, "            frame_data <= 8'd0;\n", "")
    text = edit(text, "            frame_data <= ring_in_data;\n", "")
    sources["mer_ring_node_mutant.v"] = edit(
        text, "    // address decode", "    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n"
        "            frame_data <= 8'd0;\n        end else begin\n            frame_data <= ring_in_data;\n"
        "        end\n    end\n\n    // address decode")

    # bad input: every frame register ignores the hold, so a held frame is lost
    text = rtl("mer_ring_node.v")
    text = edit(text, "module mer_ring_node #(", "module mer_ring_node_mutant #(")
    sources["bad/mer_ring_node_mutant.v"] = edit(text, "        end else if (!hold) begin\n", "        end else begin\n")

    # the trail window's term stuck at 1 in the chain of bit 10, which forces that bit on
    text = rtl("mer_edge.v")
    text = edit(text, "module mer_edge (", "module mer_edge_mutant (")
    sources["mer_edge_mutant.v"] = edit(
        text, "trail_window[index] = trail_window[index] | lead_select[select];",
        "trail_window[index] = (index == 10) | trail_window[index] | lead_select[select];")

    # the first stage of the core side's request synchronizer without its reset
    text = rtl("mer_sync.v")
    text = edit(text, "module mer_sync #(", "module mer_sync_mutant #(")
    text = edit(text, "            stage1 <= {WIDTH{1'b0}};\n", "")
    text = edit(text, "            stage1 <= d;\n", "")
    sources["mer_sync_mutant.v"] = edit(text, "    assign q = stage2;", "    always @(posedge clk) begin\n"
                                        "        stage1 <= d;\n    end\n\n    assign q = stage2;")
    text = rtl("mer_handshake_core.v")
    text = edit(text, "module mer_handshake_core #(", "module mer_handshake_core_mutant #(")
    sources["mer_handshake_core_mutant.v"] = edit(text, "    mer_sync u_request_sync (",
                                                  "    mer_sync_mutant u_request_sync (")
    text = rtl("mer_config.v")
    text = edit(text, "module mer_config #(", "module mer_config_mutant #(")
    sources["mer_config_mutant.v"] = edit(text, "    mer_handshake_core #(", "    mer_handshake_core_mutant #(")
    # the offset's shadow register of one channel without its reset
    text = rtl("mer_channel_config.v")
    text = edit(text, "module mer_channel_config (", "module mer_channel_config_mutant (")
    text = edit(text, "            cfg_offset <= 16'd0;\n", "")
    text = edit(text, "            cfg_offset <= pending[84:69];\n", "")
    sources["mer_channel_config_mutant.v"] = edit(
        text, "endmodule", "    always @(posedge shadow_clk) begin\n        cfg_offset <= pending[84:69];\n"
        "    end\n\nendmodule")

    # bad input: the enable bit loses its reset as well, so the channel runs on through a core reset
    text = edit(text, "            cfg_enable <= 1'b0;\n", "")
    text = edit(text, "            cfg_enable <= pending[0];\n", "")
    sources["bad/mer_channel_config_mutant.v"] = edit(
        text, "endmodule", "    always @(posedge shadow_clk) begin\n        cfg_enable <= pending[0];\n"
        "        cfg_offset <= pending[84:69];\n    end\n\nendmodule")

    # the waveform memory's enable with the write term stuck at 1, so the memory reads in every cycle without a write
    text = rtl("mer_capture.v")
    text = edit(text, "module mer_capture (", "module mer_capture_mutant (")
    sources["mer_capture_mutant.v"] = edit(text, "        .enable  (write_enable | wave_read),\n",
                                           "        .enable  (1'b1 | wave_read),\n")

    # the freeze unit's active input stuck at 1 in the logic of the lockout flag only
    text = rtl("mer_freeze.v")
    text = edit(text, "module mer_freeze (", "module mer_freeze_mutant (")
    lockout = edit(text, "            length <= 12'd0;\n            lockout <= 1'b0;\n"
                   "        end else if (!active) begin\n",
                   "            length <= 12'd0;\n        end else if (!active) begin\n")
    lockout = edit(lockout, "            lockout <= 1'b0;\n        end else if (lockout) begin\n"
                   "            freeze_flag <= 1'b0;\n            lockout <= over;\n",
                   "        end else if (lockout) begin\n            freeze_flag <= 1'b0;\n")
    lockout = edit(lockout, "                hold <= 8'd0;\n                lockout <= over;\n",
                   "                hold <= 8'd0;\n")
    sources["mer_freeze_mutant.v"] = edit(
        lockout, "    assign freeze = freeze_flag;", "    always @(posedge clk or negedge rst_n) begin\n"
        "        if (!rst_n) begin\n            lockout <= 1'b0;\n        end else if (!1'b1) begin\n"
        "            lockout <= 1'b0;\n        end else if (lockout) begin\n            lockout <= over;\n"
        "        end else if (extend) begin\n            if (too_long) begin\n                lockout <= over;\n"
        "            end\n        end\n    end\n\n    assign freeze = freeze_flag;")

    # bad input: active stuck at 1 in the logic of every register of the unit, so a freeze runs on
    # after the corrected samples stop
    sources["bad/mer_freeze_mutant.v"] = edit(text, "        end else if (!active) begin\n",
                                              "        end else if (!1'b1) begin\n")
    return sources


def rtl_files(*names):
    return [(name, os.path.join(RTL, name)) for name in names]


def bench_files(*names):
    return [(name, os.path.join(HERE, name)) for name in names]


SEQUENCER = rtl_files("mer_sync.v", "mer_reset_sync.v", "mer_clock_gate.v", "mer_handshake_core.v",
                      "mer_sequencer.v") + bench_files("clock_gate_model.v", "code_chain.sv")
CORRELATOR = rtl_files("mer_carry_save_adder.v", "mer_prefix_adder.v", "mer_correlation_sum.v",
                       "mer_correlator.v") + bench_files("code_chain.sv")
SUM = rtl_files("mer_reset_sync.v", "mer_carry_save_adder.v", "mer_prefix_adder.v",
                "mer_correlation_sum.v") + [("mer_correlation_sum_mutant.v", None)] + \
    bench_files("correlation_sum_miter.sv")
SUM_SCAN = rtl_files("mer_reset_sync.v", "mer_carry_save_adder.v", "mer_prefix_adder.v", "mer_correlation_sum.v",
                     "mer_correlator.v") + [("mer_correlation_sum_phase.v", None), ("mer_correlator_mutant.v", None)] + \
    bench_files("correlator_miter.sv")
RING_NODE = rtl_files("mer_sync.v", "mer_reset_sync.v", "mer_clock_gate.v", "mer_config_bank.v",
                      "mer_handshake_ring.v", "mer_ring_node.v") + [("mer_ring_node_mutant.v", None)] + \
    bench_files("clock_gate_model.v", "ring_node_miter.sv")
RING_NODE_BAD = RING_NODE[:-3] + [("mer_ring_node_mutant.v", "bad/mer_ring_node_mutant.v")] + RING_NODE[-2:]
EDGE = rtl_files("mer_clock_gate.v", "mer_divider.v", "mer_sram_256x16.v", "mer_edge.v") + \
    [("mer_edge_mutant.v", None)] + bench_files("clock_gate_model.v", "edge_miter.sv", "step_delay.v")
REQUEST_SYNC = rtl_files("mer_sync.v", "mer_reset_sync.v", "mer_clock_gate.v", "mer_config_bank.v",
                         "mer_handshake_ring.v", "mer_ring_node.v", "mer_handshake_core.v", "mer_channel_config.v",
                         "mer_config.v") + \
    [("mer_sync_mutant.v", None), ("mer_handshake_core_mutant.v", None), ("mer_config_mutant.v", None)] + \
    bench_files("clock_gate_model.v", "request_sync_miter.sv")
SHOT = rtl_files("mer_shot_input.v") + [("mer_shot_input_mutant.v", None)] + bench_files("shot_input_miter.sv")
SHOT_BAD = rtl_files("mer_shot_input.v") + [("mer_shot_input_mutant.v", "bad/mer_shot_input_mutant.v")] + \
    bench_files("shot_input_miter.sv")
CONFIG_OFFSET = rtl_files("mer_clock_gate.v", "mer_carry_save_adder.v", "mer_prefix_adder.v", "mer_channel_config.v",
                          "mer_cfar.v") + [("mer_channel_config_mutant.v", None)] + \
    bench_files("clock_gate_model.v", "channel_config_miter.sv")
CONFIG_OFFSET_BAD = CONFIG_OFFSET[:-3] + [("mer_channel_config_mutant.v", "bad/mer_channel_config_mutant.v")] + \
    CONFIG_OFFSET[-2:]
SUM_STAGE = rtl_files("mer_carry_save_adder.v", "mer_prefix_adder.v", "mer_correlation_sum.v", "mer_cfar.v") + \
    [("mer_correlation_sum_stage.v", None)] + bench_files("correlation_stage_miter.sv")
SUM_STAGE_BAD = SUM_STAGE[:-2] + [("mer_correlation_sum_stage.v", "bad/mer_correlation_sum_stage.v")] + SUM_STAGE[-1:]
CAPTURE = rtl_files("mer_clock_gate.v", "mer_sram_256x32.v", "mer_capture.v") + [("mer_capture_mutant.v", None)] + \
    bench_files("clock_gate_model.v", "capture_miter.sv")
FREEZE = rtl_files("mer_carry_save_adder.v", "mer_prefix_adder.v", "mer_right_shifter.v", "mer_undershoot.v",
                   "mer_freeze.v", "mer_baseline.v") + [("mer_freeze_mutant.v", None)] + bench_files("freeze_miter.sv")
FREEZE_BAD = FREEZE[:-2] + [("mer_freeze_mutant.v", "bad/mer_freeze_mutant.v")] + FREEZE[-1:]

# these invariants hold in a few steps, and a deeper base case takes minutes
DEPTHS = {"sum_scan_free": 4, "sum_scan_free_bad": 4, "ring_node_hold": 4, "ring_node_hold_bad": 12,
          "trail_window": 4, "request_sync": 4, "request_sync_bad": 24, "config_offset": 4, "config_offset_bad": 4,
          "sum_stage": 4, "sum_stage_bad": 8, "capture_read": 4, "capture_read_bad": 12, "freeze_lockout": 4,
          "freeze_lockout_bad": 14}

# a failing variant on one stimulus is a bounded check of the steps where it fails
# Its outputs differ in step 53. Checking every earlier step as well takes twice as long.
BOUNDED = {"trail_window_bad": (54, 52)}

# started first, since they take the longest
LONGEST = {"sum_scan_free", "trail_window", "trail_window_bad", "sum_stage"}

# read by Yosys's own reader, which knows the solver's step as a clock
GLOBAL_CLOCK = "step_delay.v"

# name, top, parameters, files, expected status
PROOFS = [
    ("code_sequencer", "code_chain_sequencer", "", SEQUENCER, "PASS"),
    ("code_port", "code_chain_port", "", rtl_files("mer_partition_port.v") + bench_files("code_chain.sv"), "PASS"),
    ("code_shot_input", "code_chain_shot_input", "", rtl_files("mer_shot_input.v") + bench_files("code_chain.sv"),
     "PASS"),
    ("code_correlator", "code_chain_correlator", "", CORRELATOR, "PASS"),
    ("code_correlator_bad", "code_chain_correlator", "-G CODE_BIT_ZERO=0", CORRELATOR, "FAIL"),
    ("sum_functional", "correlation_sum_miter", "", SUM, "PASS"),
    ("sum_scan_bad", "correlation_sum_miter", "-G SCAN_MODE=1", SUM, "FAIL"),
    ("sum_scan_free", "correlator_miter", "", SUM_SCAN, "PASS"),
    ("sum_scan_free_bad", "correlator_miter", "-G RESET_EDGE=0", SUM_SCAN, "FAIL"),
    ("ring_node_hold", "ring_node_miter", "", RING_NODE, "PASS"),
    ("ring_node_hold_bad", "ring_node_miter", "", RING_NODE_BAD, "FAIL"),
    ("shot_input_one", "shot_input_miter", "-G CHANNELS=1", SHOT, "PASS"),
    ("shot_input_two", "shot_input_miter", "-G CHANNELS=2", SHOT, "PASS"),
    ("shot_input_bad", "shot_input_miter", "-G CHANNELS=1", SHOT_BAD, "FAIL"),
    ("trail_window", "edge_miter", "", EDGE, "PASS"),
    ("trail_window_bad", "edge_miter", "-G SPACING=0 -G STIMULUS=1", EDGE, "FAIL"),
    ("request_sync", "request_sync_miter", "", REQUEST_SYNC, "PASS"),
    ("request_sync_bad", "request_sync_miter", "-G CLOCK_RATIO=0", REQUEST_SYNC, "FAIL"),
    ("config_offset", "channel_config_miter", "", CONFIG_OFFSET, "PASS"),
    ("config_offset_bad", "channel_config_miter", "", CONFIG_OFFSET_BAD, "FAIL"),
    ("sum_stage", "correlation_stage_miter", "", SUM_STAGE, "PASS"),
    ("sum_stage_bad", "correlation_stage_miter", "", SUM_STAGE_BAD, "FAIL"),
    ("capture_read", "capture_miter", "", CAPTURE, "PASS"),
    ("capture_read_bad", "capture_miter", "-G GAP_FREE=0", CAPTURE, "FAIL"),
    ("freeze_lockout", "freeze_miter", "", FREEZE, "PASS"),
    ("freeze_lockout_bad", "freeze_miter", "", FREEZE_BAD, "FAIL"),
]


def write_job(folder, name, top, parameters, files):
    sources = []
    for destination, source in files:
        if source is None:
            source = os.path.join(folder, destination)
        elif not os.path.isabs(source):
            source = os.path.join(folder, source)
        sources.append((destination, source))
    lines = ["[options]", "mode bmc" if name in BOUNDED else "mode prove", "multiclock on"]
    if name in BOUNDED:
        lines += [f"depth {BOUNDED[name][0]}", f"skip {BOUNDED[name][1]}"]
    elif name in DEPTHS:
        lines.append(f"depth {DEPTHS[name]}")
    lines += ["", "[engines]", "smtbmc yices", "", "[script]"]
    slang = [destination for destination, _ in sources if destination != GLOBAL_CLOCK]
    if len(slang) == len(sources):
        lines.append(f"read_slang --top {top} {parameters} " + " ".join(slang))
    else:
        lines.append(f"read_slang --top {top} {parameters} --empty-blackboxes " + " ".join(slang))
        lines.append(f"read_verilog -formal -overwrite {GLOBAL_CLOCK}")
    lines += [f"prep -top {top}", "", "[files]"]
    lines += [f"{destination} {source}" for destination, source in sources]
    path = os.path.join(folder, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# a status counts only with the exit code that sby gives it, so a cut-off or crashed job is an error
EXIT_CODES = {"PASS": 0, "FAIL": 2, "UNKNOWN": 4}


def job_status(folder, name, returncode):
    status_path = os.path.join(folder, name, "status")
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else "ERROR"
    if returncode == 124:
        return "TIMEOUT"
    if EXIT_CODES.get(status) != returncode:
        return "ERROR"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(folder, "bad"), exist_ok=True)
    for name, text in mutant_sources().items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)

    # proofs run in parallel, each in its own sby folder, the longest first
    running = []
    pending = sorted(PROOFS, key=lambda proof: proof[0] not in LONGEST)
    results = {}
    while pending or running:
        while pending and len(running) < arguments.jobs:
            name, top, parameters, files, expected = pending.pop(0)
            path = write_job(folder, name, top, parameters, files)
            log = open(os.path.join(folder, f"{name}.log"), "w")
            process = subprocess.Popen(["timeout", str(arguments.timeout), "sby", "-f", path],
                                       cwd=folder, stdout=log, stderr=subprocess.STDOUT)
            running.append((name, expected, process, log))
        finished = [job for job in running if job[2].poll() is not None]
        if not finished:
            time.sleep(0.2)
            continue
        for job in finished:
            running.remove(job)
            name, expected, process, log = job
            log.close()
            results[name] = (job_status(folder, name, process.returncode), expected)

    failed = 0
    for name, _, _, _, _ in PROOFS:
        status, expected = results[name]
        verdict = "ok" if status == expected else "WRONG"
        failed += status != expected
        print(f"{name:22s} {status:8s} expected {expected:5s} {verdict}")
    print(f"prove_survivors: {len(PROOFS) - failed} of {len(PROOFS)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
