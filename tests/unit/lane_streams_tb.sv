module lane_streams_tb;

  localparam int MAX_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [223:0] stimulus [MAX_CYCLES];

  logic         p_valid;
  logic         p_first;
  logic         p_last;
  logic         p_hold;
  logic [127:0] ms_values;
  logic [39:0]  ms_lens;
  logic [39:0]  vlc_bits;
  logic [5:0]   vlc_count;
  logic [2:0]   mel_syms;
  logic [1:0]   mel_count;
  logic [1:0]   ms_wcount;
  logic [191:0] ms_words;
  logic         mel_wvalid;
  logic [31:0]  mel_word;
  logic [1:0]   vlc_wcount;
  logic [63:0]  vlc_words;
  logic         done;
  logic [14:0]  ms_len;
  logic [14:0]  mel_len;
  logic [14:0]  vlc_len;

  hte_lane_streams dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .p_valid    (p_valid),
    .p_first    (p_first),
    .p_last     (p_last),
    .p_hold     (p_hold),
    .ms_values  (ms_values),
    .ms_lens    (ms_lens),
    .vlc_bits   (vlc_bits),
    .vlc_count  (vlc_count),
    .mel_syms   (mel_syms),
    .mel_count  (mel_count),
    .ms_wcount  (ms_wcount),
    .ms_words   (ms_words),
    .mel_wvalid (mel_wvalid),
    .mel_word   (mel_word),
    .vlc_wcount (vlc_wcount),
    .vlc_words  (vlc_words),
    .done       (done),
    .ms_len     (ms_len),
    .mel_len    (mel_len),
    .vlc_len    (vlc_len)
  );

  // one line per cycle: hold, valid, first, last and the pair's fields
  task automatic apply(input logic [223:0] line);
    p_hold = line[222];
    p_valid = line[221];
    p_first = line[220];
    p_last = line[219];
    ms_values = line[218:91];
    ms_lens = line[90:51];
    vlc_bits = line[50:11];
    vlc_count = line[10:5];
    mel_syms = line[4:2];
    mel_count = line[1:0];
  endtask

  initial begin
    string stimulus_file;
    string log_file;
    int    cycles;
    int    log;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_file)) $fatal(1, "no +log");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (cycles > MAX_CYCLES) $fatal(1, "too many cycles");
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    log = $fopen(log_file, "w");

    apply('0);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      apply(stimulus[i]);
      #3;
      $fwrite(log, "%0d %0d %0d %048x %0d %08x %0d %016x %0d %0d %0d %0d\n",
              i, p_hold, ms_wcount, ms_words, mel_wvalid, mel_word,
              vlc_wcount, vlc_words, done, ms_len, mel_len, vlc_len);
      @(posedge clk);
      #1;
    end
    $fclose(log);
    $finish;
  end

endmodule
