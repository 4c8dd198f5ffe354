// =====================================================================
// steer_notice.sv: retire notice applied to one blocker
// =====================================================================

module steer_notice import ha_pkg::*; (
  input  logic [5:0] blocker,
  input  retire_t    retire,
  output logic [5:0] blocker_next,
  output logic       retired
);

  logic request_hit;
  logic response_hit;

  assign request_hit  = retire.request_valid && !blocker[5] && (blocker[4:0] == retire.request_index);
  assign response_hit = retire.response_valid && blocker[5] && (blocker[3:0] == retire.response_index);

  // A moved tracker hands its line, and the requests parked on it, to a response entry
  assign blocker_next = (request_hit && retire.moved_valid) ? {2'b10, retire.moved_index} : blocker;
  assign retired      = (request_hit && !retire.moved_valid) || response_hit;

endmodule
