# The router's own check on the release's final database, written before an
# ECO's held routing rounds: flow/eco_splice.tcl leaves alone each marker
# that this report holds too
set build $::env(DXU_BUILD)
set report $build/reports/release_drc.rpt
file delete $report
read_db $::env(ECO_START_DB)
drt::check_drc -output_file $report
if {![file exists $report]} {
  error "the router's check wrote no report $report"
}
set channel [open $report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ECO: the router's check left $markers markers on the release's database"
