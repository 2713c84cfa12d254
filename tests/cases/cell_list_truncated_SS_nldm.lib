/* A Liberty file cut off inside its second cell */
library (truncated_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
