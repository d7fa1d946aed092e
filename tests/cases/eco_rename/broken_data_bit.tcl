# Broken input for the ECO's rename of the loss FIFO's storage flops (flow/scripts/eco_rename.tcl)
# One storage flop's D pin is moved to another write data bit, so the rows of its bit no longer share one data net,
# and the rename must stop with FLW-0388. The database is $::env(ODB); nothing is written.
read_db $::env(ODB)
source $::env(POMPANO_FLOW_DIR)/scripts/eco_rename.tcl
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_loss_fifo.storage\\\[2\\\]*} [$inst getName]]} {
    set flop $inst
    break
  }
}
set other [$block findNet {loss_data\[20\]}]
if {$flop eq "" || $other eq "NULL"} {
  puts "eco-rename-bad: no storage flop of row 2 or no net loss_data\[20\] in $::env(ODB)"
  exit 2
}
puts "eco-rename-bad: [$flop getName] moved from [[[$flop findITerm D] getNet] getName] to loss_data\[20\]"
[$flop findITerm D] disconnect
[$flop findITerm D] connect $other
if {[catch {pompano::rename_from_write_data {^(u_loss_fifo\.storage)\\\[([0-9]+)\\\]\\\[([0-9]+)\\\](\$.*)$} loss_data} message]} {
  puts "eco-rename-bad: refused: $message"
  exit 0
}
puts "eco-rename-bad: the broken database was renamed"
exit 1
