source flow/lib/common.tcl

read_libraries {slow}
read_verilog [file join $build_dir synth.v]
link_design $block

# synthesis buffers go before sizing, so that repair buffers only where wires need it
remove_buffers

scan_replace
save_stage 2_scan_replace
