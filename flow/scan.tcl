source [file join [file dirname [info script]] setup.tcl]

load_design $build/floorplan/pdn.odb
set block [ord::get_db_block]

# SCAN FLOP REPLACEMENT
scan_replace

# scan_replace ignores set_dont_use and picks the twins with an inverted
# output (sedfxbp, sdfrbp), which are larger and whose Q_N nothing uses.
# Each is rebuilt on its single-output twin with the same name and nets.
set twins {sedfxbp sedfxtp sdfrbp sdfrtp sdfxbp sdfxtp}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
  if {![dict exists $twins $kind]} continue
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
  if {$twin eq "NULL"} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  incr swapped
}
global_connect
puts "scan flops moved to their single-output twins: $swapped"

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan
  } elseif {[$master findMTerm SCE] eq "NULL"} {
    puts "not replaced: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan flops: $scan, flops left without scan: $plain"
if {$plain > 0} { error "$plain flops have no scan twin" }

write_db $build/floorplan/scan.odb
