// Boracite-TRIG constants

package trig_pkg;

  // Edge slots judged per word, 3 or 4 with the 32-bit record format
  localparam int EDGE_SLOTS = 4;

endpackage
