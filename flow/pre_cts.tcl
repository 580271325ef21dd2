# TREE WIRE ESTIMATE
# The platform's clock wire estimate is 51 ohm/um, for a tree that is routed on M5 at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Every macro clock pin hangs on a gate that drives macros only. The tree builder takes each gate as a sink of the
# register tree and balances it with its own subtree's delay, so the macros are clocked among the flops (design
# review DR-8). Taking the pins off for the build instead left the gates without sinks and clocked the macros
# 400 ps after the flops through 1 ns slews.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 910 "Clock pin [$iterm getName] is not driven by a clock gate"
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![[[$sink getInst] getMaster] isBlock] && [$sink isInputSignal]} {
        utl::error FLW 911 "Gated macro clock [[$iterm getNet] getName] also clocks [[$sink getInst] getName]"
      }
    }
  }
}
