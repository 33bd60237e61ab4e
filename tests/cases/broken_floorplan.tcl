# a placed partition with four faults the target check must find: a memory turned so that its
# pins face north, a converter pin on the west edge, a scan chain cut at one flop, and signal
# routing allowed up to TopMetal1

set memory [lindex [memories] 0]
$memory setPlacementStatus PLACED
$memory setOrient MX

place_pin -pin_name {adc_data[0]} -layer Metal3 -location {0 200} -pin_size {0.8 0.2} -force_to_die_boundary

foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

set block_signal_layers {Metal2 TopMetal1}
