# Probe: the views stage's guard against helper lines, on files of the caller's choice
# Not a stage. Run with tclsh from the repository: tclsh flow/probes/views_sdc_guard.tcl FILE... It takes
# helper_lines from flow/scripts/views.tcl as written and prints, for each file, the lines that would make the
# views stage stop (a source line, at_mean_arrival or clock_arrival). The project's own func.sdc must show its
# helper lines; a resolved SDC written by the views stage must show none.
set text [read [open flow/scripts/views.tcl]]
if {![regexp "\nproc helper_lines \{.*?\n\}\n" $text body]} {
  error "helper_lines not found in flow/scripts/views.tcl"
}
eval $body
foreach file $argv {
  set found [helper_lines $file]
  puts "$file: [llength $found] helper lines[expr {[llength $found] ? ": [join $found {; }]" : ""}]"
}
