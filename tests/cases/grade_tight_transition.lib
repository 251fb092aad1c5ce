library (grade_tight_transition) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  default_max_transition : 0.5;
  cell (tight_buf) {
    pin (A) { direction : input; max_transition : 0.5; }
    pin (X) { direction : output; function : "A"; }
  }
}
