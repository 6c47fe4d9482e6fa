# Writes a copy of the clock-tree database with bank A0 clocked two buffers
# later than the rest of the tree.
source [file join $::env(DXU_ROOT) flow corners.tcl]

load_stage $::env(CLOCK_DB)
set block [ord::get_db_block]

# TWO BUFFERS AHEAD OF A0
# Small buffers, because two of the tree's BUFx12f delay the bank by only
# about 30 ps, which a bank sitting early can absorb within the limit
set macro ""
foreach inst [$block getInsts] {
  if {[string match *u_bank_a0.u_sram [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "bank A0 is not in $::env(CLOCK_DB)"
}
set pins [lmap name {rclk wclk} {sta::find_pin [[$macro findITerm $name] getName]}]
lassign [[$macro findITerm rclk] getAvgXY] found x y
set dbu [$block getDbUnitsPerMicron]
for {set count 0} {$count < 2} {incr count} {
  insert_buffer -net [[[$macro findITerm rclk] getNet] getName] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name late_sram_buffer -net_name late_sram_clock
}
puts "Bank A0 clocked from [[[$macro findITerm rclk] getNet] getName]"

write_db $::env(BAD_DB)
