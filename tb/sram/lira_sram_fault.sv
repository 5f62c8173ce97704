// Stuck-at bit and preloaded words that the testbench plants in the SRAM models.
package lira_sram_fault;

  string       paths[$];         // instance path of every SRAM model, by enrolment
  int          target = -1;      // enrolment number of the faulty SRAM, -1 for none
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          value = 1'b0;

  // PRELOAD
  bit          preload_pending = 1'b0;
  int          preload_target = -1;
  int unsigned preload_address = 0;
  logic [63:0] preload_data = '0;

  function automatic int enrol(input string path);
    paths.push_back(path);
    return paths.size() - 1;
  endfunction

endpackage
