source flow/lib/common.tcl

set copy $::env(ECO_CLOCK_COPY)
set planted $::env(ECO_CLOCK_PLANTED)
load_stage $::env(ECO_CLOCK_STAGE) {slow fast}
read_constraints

# the first three routed nets of the clock trees by name: one loses its wire, one gets a stub of
# 0.48 um at the start of its first path, and one is renamed
set candidates {}
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        if {[$net getWire] ne "NULL" && [regexp {^clknet_\w+$} [$net getName]]} {
            lappend candidates [$net getName]
        }
    }
}
set candidates [lsort -unique $candidates]
if {[llength $candidates] < 3} {
    error "fewer than three routed clknet_ nets in [stage_db $::env(ECO_CLOCK_STAGE)]"
}
lassign $candidates destroyed patched renamed
set db_block [ord::get_db_block]

odb::dbWire_destroy [[$db_block findNet $destroyed] getWire]

set wire [[$db_block findNet $patched] getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[$decoder next] != $odb::dbWireDecoder_PATH} {}
set layer [$decoder getLayer]
while {[set opcode [$decoder next]] == $odb::dbWireDecoder_RULE} {}
if {$opcode != $odb::dbWireDecoder_POINT} {
    error "the first path of $patched does not start with a point"
}
lassign [$decoder getPoint] x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 480}] $y
$encoder end

[$db_block findNet $renamed] rename ${renamed}_planted

write_db $copy
set handle [open $planted w]
puts $handle "destroyed $destroyed"
puts $handle "patched $patched [$layer getName] $x $y"
puts $handle "renamed $renamed ${renamed}_planted"
close $handle
puts "planted in $copy: wire of $destroyed destroyed, stub on $patched, $renamed renamed ${renamed}_planted"
