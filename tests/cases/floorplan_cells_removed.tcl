# Every eighth combinational cell removed, so that utilization falls by some 3 points
read_db $::env(CHECK_IN)
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr index] % 8 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CHECK_OUT)
