# Supply pins that the flow left open are joined by the database's own connection rules, and counted.
# A cell that is on no supply net would otherwise draw no current in the drop analysis.
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  global_connect
  utl::warn FLW 1210 "$open_pins supply pins were on no net in [file tail $::env(IR_ODB)]; joined by global_connect for the analysis."
}
