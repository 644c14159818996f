# The kit's models carry only the RVT names, so each is written once per
# flavour. Flop outputs get a delay of 0.1 ns, so that every clock branch,
# gated or not, rises before the data that it captures can change.
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set files {
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v
}

set models ""
foreach file $files {
  set channel [open $kit/$file]
  append models [read $channel]
  close $channel
}
regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $models {buf #0.1 (\1, \2);} models

set channel [open [lindex $argv 0] w]
foreach suffix {R L SL} {
  puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $models]
}
close $channel
