# The SPI registers take scan_clk in capture through their own multiplexer and a shallow tree, so
# they come well ahead of the core's registers, and sign-off holds every register on a port path
# to 0.75 ns from the mode's mean arrival. Buffers after the multiplexer bring the earliest SPI
# register within SPI_CLOCK_AIM of the mean, which moves the SPI clock by the same amount in the
# other modes, where its ports have budgets of 40 ns.
set clock [get_clocks scan_clk]
set sum 0.0
set count 0
set spi_earliest 1e9
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  incr count
  if {[string match u_core.u_spi_slave.* [get_full_name $pin]]} {
    set spi_earliest [expr {min($spi_earliest, $arrival)}]
  }
}
set mean [expr {$sum / $count}]
# the multiplexer is kept as the RTL instantiates it, so its mark is lifted for the insertion alone
set root [get_nets -of_objects [get_pins u_core.u_spi_clock_mux.u_mux/X]]
set mux [[ord::get_db_block] findInst u_core.u_spi_clock_mux.u_mux]
set buffers [expr {max(0, int(ceil(($mean - $spi_earliest - $::env(SPI_CLOCK_AIM)) / $::env(SPI_CLOCK_STEP))))}]
$mux setDoNotTouch 0
for {set buffer 0} {$buffer < $buffers} {incr buffer} {
  insert_buffer -buffer_cell $::env(SPI_CLOCK_BUFFER) -net $root -buffer_name spi_clock_delay -net_name spi_clock_delay
}
$mux setDoNotTouch 1
puts [format "eco %s: SPI registers from %.3f ns against a mean of %.3f ns over %d registers; %d buffers after the SPI clock multiplexer" \
  $::env(STAGE_NAME) $spi_earliest $mean $count $buffers]
