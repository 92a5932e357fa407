// Shared types of the readout block

package readout_pkg;

  // tag that travels with every point
  typedef struct packed {
    logic [2:0] tone;
    logic [5:0] point;
    logic       first_point;
    logic       last_point;
    logic       first_shot;
    logic       last_shot;
    logic       parity;
    logic [3:0] tone_count;
  } point_tag_t;

endpackage
