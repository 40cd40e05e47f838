// Steps of the lane eye search, shared by its copies and its search engine.
package sensor_lane_pkg;
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_CHECK, S_EVAL, S_STEP_HIGH, S_STEP_LOW,
    S_PICK, S_BACK_HIGH, S_BACK_LOW, S_VERIFY_SETTLE, S_VERIFY, S_LOCKED
  } step_t;
endpackage
