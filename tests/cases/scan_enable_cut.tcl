# Bad scan enable: one synchronizer flop cut from scan_en

# Drive the SE pin of the first plane FIFO's write-pointer synchronizer from
# its own D net, so that it selects functional data while the chains shift.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set found ""
foreach inst [$block getInsts] {
  if {[string match {gen_plane*0*.u_fifo.u_sync_write.sync_stage1*} [$inst getName]]} {
    set found $inst
    break
  }
}
if {$found eq ""} {
  error "scan_enable_cut: no write-pointer synchronizer of plane 0 in $::env(DATABASE)"
}

# Move the enable
set enable [$found findITerm SE]
set net [[$found findITerm D] getNet]
$enable disconnect
$enable connect $net
puts "scan_enable_cut: SE of [$found getName] now on [$net getName]"
write_db $::env(CASE_DATABASE)
