package iqf_pkg;

  // carrier contexts of every link, set from the first synthesis
  localparam int NUM_CARRIERS = 8;

  // carrier table entry {den, num, pos, width, enable}
  localparam int ENTRY_BITS = 54;

endpackage
