# Bad input of the clock report: the clock reaches one port register 100 ps late, as if its leaf wire ran far off.
# apb_rdata is driven by the APB read data register, so that register is a port register of pclk.
set pin [get_pins {u_regs.rdata_q[30]$_SDFFE_PP0P_/CLK}]
if {![llength $pin]} {
    error "no clock pin of the read data register to delay"
}
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner $corners {
    set_assigned_delay -net -scene $corner -from $driver -to $pin 100
}
