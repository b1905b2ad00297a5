# Scan swap and stitch

# Scan clock muxes that start each domain's tree
set scan_domains {fab u_scan_mux_fab.u_mux core u_scan_mux_core.u_mux}

# Registers that stay off the chains besides those with an asynchronous
# reset, which have no scan twin
set scan_excluded {u_reset_* u_clock_mux.u_reset_*}

# Domain of a flop, found by tracing its clock back through gates and buffers
proc scan_domain {inst} {
  global scan_domains
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    dict for {domain mux} $scan_domains {
      if {[$source getName] eq $mux} {
        return $domain
      }
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_is_excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each DFFHQN of a scanned domain by the SDFH of the same drive
# SDFH has the same D, CLK and QN. Its SE and SI stay open until the stitch.
proc scan_swap {block} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_excluded $name] || [scan_domain $inst] eq ""} {
      incr kept
      continue
    }
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops to SDFH, kept $kept plain flops"
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain's last flop
# Synthesis ties the unused outputs low through a buffer each. The buffer is
# kept as the port's driver and its input moved to the chain.
proc scan_drive_output {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  set source [$driver getInst]
  if {[string match BUF* [[$source getMaster] getName]]} {
    set input [$source findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    set tie $source
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port}_scan_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
}

# Stitch the scan flops of each domain into chains by location
# Each domain is cut into horizontal bands of equal count, one for each
# chain. A chain runs east along the lower half of its band and back west
# along the upper half, so both ends lie near the west edge with the scan
# ports. No chain ends on a synchronizer's first stage.
proc scan_stitch {block chains_per_domain record order_record} {
  global scan_domains
  set scan_enable [scan_port_net $block scan_en]
  set chain_index 0
  set channel [open $record w]
  set order_channel [open $order_record w]
  puts $channel "# chain scan_in scan_out length inverting first last"
  puts $order_channel "# chain position flop"
  dict for {domain mux} $scan_domains {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [scan_domain $inst] eq $domain} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
      }
    }
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    set count [llength $flops]
    for {set band 0} {$band < $chains_per_domain} {incr band} {
      set first [expr {$band * $count / $chains_per_domain}]
      set last [expr {($band + 1) * $count / $chains_per_domain - 1}]
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set lower [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
      set upper [lsort -integer -decreasing -index 0 [lrange $members $half end]]
      set order {}
      foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 2]
      }

      # Move the last flop that is no synchronizer's first stage to the end
      set index [expr {[llength $order] - 1}]
      while {$index > 0 && [string match *sync_stage1* [[lindex $order $index] getName]]} {
        incr index -1
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set net [scan_port_net $block "scan_in\[$chain_index\]"]
      set position 0
      foreach inst $order {
        puts $order_channel "$chain_index $position [$inst getName]"
        incr position
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
      }
      scan_drive_output $block "scan_out\[$chain_index\]" $net
      set length [llength $order]
      puts $channel [format "%d scan_in\[%d\] scan_out\[%d\] %d %d %s %s" $chain_index $chain_index \
        $chain_index $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
      puts "scan: chain $chain_index in $domain, $length flops"
      incr chain_index
    }
  }
  close $channel
  close $order_channel
}
