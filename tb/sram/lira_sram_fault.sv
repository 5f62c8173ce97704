// Stuck-at bit that the testbench plants in one SRAM model for a memory BIST run.
package lira_sram_fault;

  string       paths[$];         // instance path of every SRAM model, by enrolment
  int          target = -1;      // enrolment number of the faulty SRAM, -1 for none
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          value = 1'b0;

  function automatic int enrol(input string path);
    paths.push_back(path);
    return paths.size() - 1;
  endfunction

endpackage
