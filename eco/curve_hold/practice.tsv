# Practice of a metal-only change on release 2.1's base: a spare inverter takes read_after_write of the
# register file and a spare flop on the hclk tree registers it. The flop joins the hclk chain and drives
# nothing else, so the function of the top does not change.
data  inv   _38148_  A=net:_20950_|net8040
flop  flop  _38148_  D=cell:data  CLK=clock:hclk  scan=clock:hclk
