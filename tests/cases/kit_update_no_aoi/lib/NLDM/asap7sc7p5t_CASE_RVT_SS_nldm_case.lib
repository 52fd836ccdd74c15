/* ========================================================================== */
/* asap7sc7p5t_CASE_RVT_SS_nldm_case.lib    Kit cells without a small AOI or OAI */
/* ========================================================================== */

library (case_RVT) {
  cell (AOI221xp5_ASAP7_75t_R) {
    area : 0.10206;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B1 * !C) + (!A1 * !B2 * !C) + (!A2 * !B1 * !C) + (!A2 * !B2 * !C)";
    }
  }
  cell (XOR2x1_ASAP7_75t_R) {
    area : 0.17496;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
  cell (XNOR2x1_ASAP7_75t_R) {
    area : 0.17496;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A * B) + (!A * !B)";
    }
  }
}
