package datapath_tb_pkg;

  typedef logic [7:0] byte_queue_t [$];

  localparam logic [31:0] HASH_START = 32'h811c_9dc5;
  localparam logic [31:0] HASH_PRIME = 32'h0100_0193;
  localparam int TERMINATION_DELAY = 6;

  function automatic int magnitude_bits(logic [15:0] sample, int plane);
    int value;
    int bits;
    value = int'(sample[14:0]) >> plane;
    bits = 0;
    while (value != 0) begin
      bits++;
      value = value >> 1;
    end
    return (bits == 0) ? 0 : bits + 1;
  endfunction

  function automatic int significant(logic [63:0] even, logic [63:0] odd, int plane);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if ((int'(even[16*k +: 15]) >> plane) != 0)
        count++;
      if ((int'(odd[16*k +: 15]) >> plane) != 0)
        count++;
    end
    return count;
  endfunction

  function automatic int ms_pair_bits(logic [63:0] even, logic [63:0] odd, int plane);
    int bits;
    bits = 0;
    for (int k = 0; k < 4; k++) begin
      bits += magnitude_bits(even[16*k +: 16], plane);
      bits += magnitude_bits(odd[16*k +: 16], plane);
    end
    return bits;
  endfunction

  function automatic int mel_pair_bits(logic [63:0] even, logic [63:0] odd, int plane);
    return (significant(even, odd, plane) == 0) ? 2 : 1;
  endfunction

  function automatic int vlc_pair_bits(logic [63:0] even, logic [63:0] odd, int plane);
    return 4 + 4 * significant(even, odd, plane);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] hash, logic [63:0] even, logic [63:0] odd,
                                      int plane, logic [7:0] col, logic [5:0] flags);
    logic [31:0] x;
    x = hash;
    x = (x ^ even[31:0]) * HASH_PRIME;
    x = (x ^ even[63:32]) * HASH_PRIME;
    x = (x ^ odd[31:0]) * HASH_PRIME;
    x = (x ^ odd[63:32]) * HASH_PRIME;
    x = (x ^ {13'd0, 5'(plane), col, flags}) * HASH_PRIME;
    return x;
  endfunction

  function automatic logic [7:0] stream_byte(logic [31:0] hash, int stream, int index);
    return 8'(hash >> (8 * (index % 4))) ^ 8'(index) ^ 8'(stream * 85);
  endfunction

  // append the bytes completed by a pair or by the termination
  function automatic void append_bytes(ref byte_queue_t queue, ref int total_bits, input int bits,
                                       input logic [31:0] hash, input int stream);
    int first_new;
    first_new = total_bits / 8;
    total_bits += bits;
    for (int n = first_new; n < total_bits / 8; n++)
      queue.push_back(stream_byte(hash, stream, n));
  endfunction

  function automatic void terminate(ref byte_queue_t queue, ref int total_bits,
                                    input logic [31:0] hash, input int stream);
    if (total_bits % 8 != 0)
      append_bytes(queue, total_bits, 8 - total_bits % 8, hash, stream);
  endfunction

endpackage
