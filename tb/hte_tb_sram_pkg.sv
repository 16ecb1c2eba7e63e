package hte_tb_sram_pkg;

  localparam int MAX_PORTS = 32;

  // set by the bench
  bit armed;
  int resets;

  // one entry per macro port
  int ports;
  string port_name [MAX_PORTS];
  int clock_edges [MAX_PORTS];
  int enable_rises [MAX_PORTS];
  int enable_falls [MAX_PORTS];
  int accesses [MAX_PORTS];
  int errors;

  // sample buffer reads in the current cycle
  realtime sample_read_time;
  int sample_reads;

  function automatic void report(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns SRAM pins: %s", $realtime, message);
  endfunction

  function automatic int register_port(input string name);
    port_name[ports] = name;
    return ports++;
  endfunction

endpackage
