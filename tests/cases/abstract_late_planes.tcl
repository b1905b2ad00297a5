# Timing models with late plane inputs

lassign $argv views cases
set shift_ps 20.0
file mkdir $cases

# Add 20 ps to every setup constraint of the plane data inputs
foreach path [glob $views/quilotoa_rab_*_??.lib] {
  set input [open $path r]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $cases/[file tail $path] w]
  set pin ""
  set type ""
  set edited 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    }
    regexp {timing_type : (\w+)} $line -> type
    if {[string match {plane[0-3]_data*} $pin] && $type eq "setup_rising" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
      set line [format "%s%.5f%s" $head [expr {$value + $shift_ps}] $tail]
      incr edited
    }
    puts $output $line
  }
  close $output
  if {!$edited} {
    error "abstract_late_planes: no plane setup constraint in $path"
  }
  puts "abstract_late_planes: [file tail $path], $edited plane setup values moved by $shift_ps ps"
}

# Copy the early models as they are
foreach path [glob $views/quilotoa_rab_*_early.lib] {
  file copy -force $path $cases/[file tail $path]
}
