# The finish's hold scan on an input whose hold is met at FF and missed at SS, in mode func alone:
# the scan must read the miss, which starts the timing ECO round.
source flow/top/settings.tcl
read_views
read_verilog tests/cases/finish_hold/hold_at_ss.v
link_design hold_at_ss
set_mode func
read_sdc tests/cases/finish_hold/func.sdc
set_propagated_clock [all_clocks]
add_shift_mode

set worst [worst_hold]
if {$worst < 0} {
  puts [format "caught hold at SS: worst hold %.1f ps" $worst]
} else {
  puts [format "missed hold at SS: the scan read %.1f ps" $worst]
}
