source [file join [file dirname [info script]] setup.tcl]

load_design $build/eco/eco.odb
set final $build/final
file mkdir $final

# Utilization counts cells, taps and macros, before fill.
report_design_area

# FILL
# Filler cells only. Decap cells added after routing can break spacing to
# the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# FINAL DATABASE
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF,
# so the copy written here names every LEF by its absolute path. Without
# them the signal vias are lost with only a warning.
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
  $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set lef_files ""
foreach lef $lefs {
  if {![file exists $lef]} { error "missing LEF $lef" }
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
set template [open $platform/sky130hd.lyt]
set technology [read $template]
close $template
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology]} {
  error "no lef-files entry in $platform/sky130hd.lyt"
}
set copy [open $final/klayout.lyt w]
puts -nonewline $copy $technology
close $copy

set layouts [list $platform/gds/sky130_fd_sc_hd.gds \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds]
exec klayout -zz -rd design_name=cluny_ntx -rd in_def=[file normalize $final/final.def] \
  -rd in_files=$layouts -rd seal_file= -rd layer_map= \
  -rd tech_file=[file normalize $final/klayout.lyt] -rd out_file=[file normalize $final/final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS written to $final/final.gds"
