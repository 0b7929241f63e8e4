# write_timing_model gives the supply ports as signal inputs. A tool that
# reads the model as a black box would then add VDD and VSS to the
# instance's ports, which the netlist does not have. They become pg_pins
# here, at the model's own nominal voltage.
proc mark_supply_pins {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+)[^\n]*\n)} $text -> line voltage]} {
    error "$liberty: no nom_voltage"
  }

  set found 0
  set maps ""
  foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$name\";\n\\1}"
    incr found [regsub $pattern $text $replacement text]
    append maps [format "  voltage_map(\"%s\", %.2f);\n" $name $level]
  }
  if {$found != 2} { error "$liberty: expected VDD and VSS as input pins" }
  regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1$maps" text

  set stream [open $liberty w]
  puts -nonewline $stream $text
  close $stream
}
