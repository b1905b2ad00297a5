# Early timing models that repeat the late ones

lassign $argv views cases
file mkdir $cases

# Copy each late model, and again under the early model's name
foreach path [glob $views/quilotoa_rab_*_??.lib] {
  set early [file rootname [file tail $path]]_early
  file copy -force $path $cases/[file tail $path]
  set input [open $path r]
  set text [read $input]
  close $input
  if {![regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library (\\1_early)" text]} {
    error "abstract_early_as_late: no library name in $path"
  }
  set output [open $cases/$early.lib w]
  puts -nonewline $output $text
  close $output
  puts "abstract_early_as_late: $early.lib repeats [file tail $path]"
}
