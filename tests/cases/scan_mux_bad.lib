/* scan_mux_bad.lib : a scan flop whose D still acts while SE is high */
library (scan_mux_bad) {
  cell (SDFHx1_BAD) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (SE * !SI * !D)";
    }
  }
}
