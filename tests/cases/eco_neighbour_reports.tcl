# Planted reports for drc_neighbours (flow/eco_wires.tcl), which reads the
# router's check after an ECO's splice and names the held neighbours to
# release. Run on the ECO's database with DXU_ROOT and DXU_BUILD set, and
# CHECK_DIR for the reports that it writes:
#   openroad -exit tests/cases/eco_neighbour_reports.tcl
# A new marker between a spliced net and a held signal net must name that
# net; the same marker in the release's report must be counted apart and
# name nothing; new markers beside a clock net, between spliced nets only and
# with no spliced net must come back as markers that no release cures; an
# unparsed line and a marker without its sources must stop it.
source [file join $::env(DXU_ROOT) flow eco_wires.tcl]
set build $::env(DXU_BUILD)
set dir $::env(CHECK_DIR)
read_db $build/6_eco.odb
set block [ord::get_db_block]

set names [open $build/eco/spliced_nets.txt]
set spliced [split [string trim [read $names]] \n]
close $names
set changed [lindex $spliced 0]
# A held signal net and a held clock net of the database
set signal ""
set clock ""
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $spliced || [$net getWire] eq "NULL"} {
    continue
  }
  if {[clock_net $net]} {
    if {$clock eq ""} {
      set clock $name
    }
  } elseif {$signal eq ""} {
    set signal $name
  }
  if {$signal ne "" && $clock ne ""} {
    break
  }
}
if {$signal eq "" || $clock eq ""} {
  error "no held signal net or held clock net to plant"
}
set box "\tbbox = ( 1.0000, 2.0000 ) - ( 1.0100, 2.0200 ) on Layer M3"

proc plant {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
set failed 0
proc expect {what got want} {
  global failed
  if {$got ne $want} {
    puts "FAIL $what: got {$got}, want {$want}"
    set failed 1
  } else {
    puts "ok $what: $got"
  }
}

set neighbour [list "violation type: Corner Spacing" "\tsrcs: net:$changed net:$signal" $box]
plant $dir/release_none.rpt {}
plant $dir/release_same.rpt $neighbour

plant $dir/neighbour.rpt $neighbour
expect "held signal neighbour" [drc_neighbours $dir/neighbour.rpt $dir/release_none.rpt $block $spliced] [list 1 0 $signal {}]
expect "marker of the release" [drc_neighbours $dir/neighbour.rpt $dir/release_same.rpt $block $spliced] [list 1 1 {} {}]

plant $dir/clock.rpt [list "violation type: Corner Spacing" "\tsrcs: net:$changed net:$clock" $box]
lassign [drc_neighbours $dir/clock.rpt $dir/release_none.rpt $block $spliced] markers old neighbours problems
expect "held clock neighbour" [list $markers $old $neighbours [llength $problems]] [list 1 0 {} 1]

plant $dir/spliced_only.rpt [list "violation type: Metal Spacing" "\tsrcs: net:$changed" $box]
lassign [drc_neighbours $dir/spliced_only.rpt $dir/release_none.rpt $block $spliced] markers old neighbours problems
expect "spliced nets only" [list $markers $old $neighbours [llength $problems]] [list 1 0 {} 1]

plant $dir/unchanged.rpt [list "violation type: Short" "\tsrcs: net:$signal net:$clock" $box]
lassign [drc_neighbours $dir/unchanged.rpt $dir/release_none.rpt $block $spliced] markers old neighbours problems
expect "no spliced net" [list $markers $old $neighbours [llength $problems]] [list 1 0 {} 1]

plant $dir/unparsed.rpt [concat $neighbour [list "\tcomment: a line of no known kind"]]
expect "unparsed line" [catch {drc_neighbours $dir/unparsed.rpt $dir/release_none.rpt $block $spliced}] 1

plant $dir/no_sources.rpt [list "violation type: Short" $box]
expect "marker without sources" [catch {drc_neighbours $dir/no_sources.rpt $dir/release_none.rpt $block $spliced}] 1

if {$failed} {
  error "drc_neighbours mishandled a planted report"
}
puts "drc_neighbours: seven planted reports handled"
