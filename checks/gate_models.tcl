# Cell models for the gate-level simulations, generated from the kit's Liberty
# yosys -c checks/gate_models.tcl with RCE_LIBERTY (the Liberty files) and RCE_MODELS (the output file)
yosys -import

set output $::env(RCE_MODELS)

# Logic cells and flops
# read_liberty cannot build a cell from a statetable, so it skips the clock gates here and they are
# written below instead.
foreach liberty $::env(RCE_LIBERTY) {
  read_liberty -ignore_miss_func $liberty
}
opt_clean
write_verilog -noattr $output

# Clock gates
proc liberty_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

set gates {}
foreach liberty $::env(RCE_LIBERTY) {
  set text [liberty_text $liberty]
  foreach {-> cell kind} [regexp -all -inline \
      {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*"?([a-z_]+)"?\s*;} $text] {
    if {$kind ne "latch_posedge_precontrol"} {
      error "$cell in $liberty is a $kind clock gate, which has no model here"
    }
    lappend gates $cell
  }
}

# The latch is transparent while CLK is low, as the cells' statetable gives, so an enable that changes
# at a rising edge reaches GCLK only at the next one.
set channel [open $output a]
puts $channel "\n// Clock gates of the kit (latch_posedge_precontrol), written by checks/gate_models.tcl"
foreach cell [lsort -unique $gates] {
  puts $channel "module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"
}
close $channel
puts "gate models: [llength [lsort -unique $gates]] clock gates written to $output"
