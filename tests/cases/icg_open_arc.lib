/* Written for scripts/liberty_gate_case.py: one clock gate in the layout of the kit's
   ICG cells, with its open arc under a condition, and one plain cell. Not a kit file. */
library (gate_case) {
  cell (ICGx1_CASE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
    }
  }
  cell (BUF_CASE) {
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
