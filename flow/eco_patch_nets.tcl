# Nets of the routed database with their drivers, register output pins and
# port nets, for scripts/eco_cones.py
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_NETS) w]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $out "net\t[$net getName]\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $out "pin\t[$inst getName]/[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    puts $out "port\t[$bterm getName]\t[[$bterm getNet] getName]"
  }
}
close $out
