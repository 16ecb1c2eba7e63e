package hte_tb_sram_pkg;

  localparam int MAX_PORTS = 32;

  // set by the bench
  bit armed;
  int resets;
  bit fault_removed;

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

  // BIST reads of the faulty word
  int fault_reads;

  function automatic void report(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns SRAM pins: %s", $realtime, message);
  endfunction

  function automatic int register_port(input string name);
    port_name[ports] = name;
    return ports++;
  endfunction

  function automatic bit has_text(input string name, input string text);
    for (int i = 0; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // a macro's MBIST fail bit, from its instance path
  function automatic int fail_bit(input string name);
    for (int k = 0; k < 4; k++)
      if (has_text(name, $sformatf("u_sbuf.g_sram[%0d].", k)))
        return k;
    for (int k = 0; k < 2; k++) begin
      if (has_text(name, $sformatf("u_stream.g_magsgn[%0d].", k)))
        return 4 + k;
      if (has_text(name, $sformatf("u_stream.g_melvlc[%0d].", k)))
        return 6 + k;
    end
    for (int k = 0; k < 3; k++)
      if (has_text(name, $sformatf("u_lane[%0d].", k)))
        return 8 + k;
    return -1;
  endfunction

  // +sram_fault=SRAM,ADDRESS,BIT, with the SRAM given by its fail bit
  function automatic bit fault_plusarg(output int sram, output int address, output int data_bit);
    string text;
    if (!$value$plusargs("sram_fault=%s", text))
      return 1'b0;
    return $sscanf(text, "%d,%d,%d", sram, address, data_bit) == 3;
  endfunction

endpackage
