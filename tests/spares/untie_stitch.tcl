source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
read_db $::env(CHECK_DB)

# one spare input off its tie, then stitching must stop before it touches a chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set iterm [lindex [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? $iterm : [continue]}}] 0]
    $inst setDoNotTouch 0
    $iterm disconnect
    puts "selftest: [$inst getName]/[[$iterm getMTerm] getName] untied"
    break
  }
}
stitch_scan_chains
puts "selftest: stitching went on past an untied spare"
