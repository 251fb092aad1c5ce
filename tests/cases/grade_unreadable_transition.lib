library (grade_unreadable_transition) {
  time_unit : "1ns";
  default_max_transition : 2.5O74;
}
