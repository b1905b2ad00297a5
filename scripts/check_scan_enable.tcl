# Scan enable of every chained flop

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "check_scan_enable: FAIL, $message"
  incr failures
}

# Read the chained flops from the stitch order
# The names keep their escapes, so the lines are split by pattern.
set chained [dict create]
set channel [open $::env(ORDER) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict set chained $name $chain
  }
}
close $channel
if {[dict size $chained] == 0} {
  error "check_scan_enable: no chained flop in $::env(ORDER)"
}
puts "check_scan_enable: [dict size $chained] chained flops in $::env(ORDER)"

# Trace each SE pin back to its source through buffers only
# Inverters and logic fail, so that SE can only follow scan_en.
set traced [dict create]
proc trace_source {net} {
  global traced
  set start $net
  for {set depth 0} {$depth < 512} {incr depth} {
    if {[dict exists $traced [$net getName]]} {
      return [dict get $traced [$net getName]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set traced [$start getName] [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return "[$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName] with no input"
    }
  }
  return "over 512 buffers from [$start getName]"
}

set checked 0
dict for {name chain} $chained {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chained flop $name is not in $::env(DATABASE)"
    continue
  }
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    fail "$name of chain $chain has no SE net"
    continue
  }
  set source [trace_source [$enable getNet]]
  if {$source ne "scan_en"} {
    fail "SE of $name (chain $chain) comes from $source, not scan_en"
  }
  incr checked
}
puts "check_scan_enable: traced SE of $checked flops"

# Match the shift-mode false paths to chained flops
# The SDC names the synchronizer stages whose D pins shift does not time.
set channel [open $::env(SDC) r]
set text [read $channel]
close $channel
if {![regexp {set shift_synchronizers \[get_pins \{([^\}]+)\}\]} $text -> patterns]} {
  error "check_scan_enable: no shift_synchronizers list in $::env(SDC)"
}
foreach pattern $patterns {
  set cell_pattern [regsub {/D$} $pattern {}]
  set matched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $cell_pattern $name]} {
      continue
    }
    incr matched
    if {![dict exists $chained $name]} {
      fail "$name matches $pattern in the shift false paths but is not chained"
    }
  }
  if {$matched == 0} {
    fail "$pattern matches no cell"
  }
  puts "check_scan_enable: $pattern matches $matched chained flops"
}

if {$failures} {
  puts "check_scan_enable: FAIL, $failures faults"
  exit 1
}
puts "check_scan_enable: PASS, every chained flop takes SE from scan_en through buffers, and every shift false path ends at one"
