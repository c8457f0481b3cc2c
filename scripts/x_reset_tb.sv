`timescale 1ps/1ps
// Four-state reset bench: no control output of kvms is X or Z once reset has acted
module x_reset_tb;

  localparam int PERIOD = 1176;
  localparam int INPUT_DELAY = 300;
  localparam int CLEAR_CYCLES = 400;
  localparam int GATHER_CYCLES = 1500;

  logic        kv_clk = 1'b0;
  logic        kv_rst_n = 1'b1;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        wr_valid = 1'b0;
  logic        wr_first = 1'b0;
  logic [255:0] wr_data = '0;
  logic [7:0]  credit = '0;

  wire         desc_ready;
  wire         wr_ready;
  wire         kv_error;
  wire [7:0]   valid;
  wire [7:0]   kv;
  wire [7:0]   last;
  wire [255:0] data [8];
  wire [19:0]  scan_out;

  kvms dut (
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .kv_error     (kv_error),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_first     (wr_first),
    .wr_data      (wr_data),
    .core0_valid  (valid[0]),
    .core0_kv     (kv[0]),
    .core0_last   (last[0]),
    .core0_data   (data[0]),
    .core0_credit (credit[0]),
    .core1_valid  (valid[1]),
    .core1_kv     (kv[1]),
    .core1_last   (last[1]),
    .core1_data   (data[1]),
    .core1_credit (credit[1]),
    .core2_valid  (valid[2]),
    .core2_kv     (kv[2]),
    .core2_last   (last[2]),
    .core2_data   (data[2]),
    .core2_credit (credit[2]),
    .core3_valid  (valid[3]),
    .core3_kv     (kv[3]),
    .core3_last   (last[3]),
    .core3_data   (data[3]),
    .core3_credit (credit[3]),
    .core4_valid  (valid[4]),
    .core4_kv     (kv[4]),
    .core4_last   (last[4]),
    .core4_data   (data[4]),
    .core4_credit (credit[4]),
    .core5_valid  (valid[5]),
    .core5_kv     (kv[5]),
    .core5_last   (last[5]),
    .core5_data   (data[5]),
    .core5_credit (credit[5]),
    .core6_valid  (valid[6]),
    .core6_kv     (kv[6]),
    .core6_last   (last[6]),
    .core6_data   (data[6]),
    .core6_credit (credit[6]),
    .core7_valid  (valid[7]),
    .core7_kv     (kv[7]),
    .core7_last   (last[7]),
    .core7_data   (data[7]),
    .core7_credit (credit[7]),
    .kv_clk       (kv_clk),
    .scan_clk     (1'b0),
    .kv_rst_n     (kv_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) kv_clk = ~kv_clk;

  // cycle count and window bookkeeping
  int    cycle = 0;
  bit    checking = 1'b0;
  string window = "start";
  int    unknown_events = 0;
  int    lines = 0;
  int    lasts = 0;

  always @(posedge kv_clk) begin
    cycle <= cycle + 1;
  end

  // control outputs, checked on every change and at every edge
  wire [26:0] control = {desc_ready, wr_ready, kv_error, valid, kv, last};

  always @(control or posedge kv_clk or negedge kv_clk) begin
    if (checking && $isunknown(control)) begin
      unknown_events++;
      if (unknown_events <= 20)
        $display("UNKNOWN %s cycle %0d time %0t desc_ready=%b wr_ready=%b kv_error=%b valid=%b kv=%b last=%b",
                 window, cycle, $time, desc_ready, wr_ready, kv_error, valid, kv, last);
    end
  end

  // Every core returns its credit 4 cycles after each line, as in the workload.
  logic [3:0] returns = '0;
  always @(posedge kv_clk) begin
    returns <= {returns[2:0], valid[0] === 1'b1};
    if (valid[0] === 1'b1)
      lines <= lines + 1;
    if (valid[0] === 1'b1 && last[0] === 1'b1)
      lasts <= lasts + 1;
  end
  always @(posedge kv_clk) begin
    #(INPUT_DELAY);
    credit <= {8{returns[3]}};
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge kv_clk);
  endtask

  task automatic begin_window(input string name);
    window = name;
    $display("WINDOW %s cycle %0d", name, cycle);
  endtask

  // one descriptor beat, held until an edge takes it
  task automatic send_descriptor(input logic [63:0] packet);
    @(posedge kv_clk);
    #(INPUT_DELAY);
    desc_valid = 1'b1;
    desc_data = packet;
    do @(posedge kv_clk); while (desc_ready !== 1'b1);
    #(INPUT_DELAY);
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  task automatic send_write(input logic first, input logic [255:0] beat);
    @(posedge kv_clk);
    #(INPUT_DELAY);
    wr_valid = 1'b1;
    wr_first = first;
    wr_data = beat;
    do @(posedge kv_clk); while (wr_ready !== 1'b1);
    #(INPUT_DELAY);
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_data = '0;
  endtask

  // packets of the descriptor link and the write port
  function automatic logic [63:0] register_write(input logic [7:0] address, input logic [31:0] value);
    return {4'h2, 20'd0, value, address};
  endfunction

  function automatic logic [63:0] entry_write(input logic [3:0] sequence_id, input logic [6:0] block,
                                              input logic [3:0] head, input logic [2:0] k_bank,
                                              input logic [3:0] k_frame, input logic [2:0] v_bank,
                                              input logic [3:0] v_frame);
    logic [25:0] entry;
    entry = {1'b1, head, k_bank, k_frame, v_bank, v_frame, 7'd0};
    return {4'h3, 23'd0, entry, block, sequence_id};
  endfunction

  function automatic logic [63:0] gather(input logic [3:0] sequence_id, input logic [6:0] first,
                                         input logic [3:0] count, input logic [3:0] head);
    return {4'h1, 41'd0, head, count - 4'd1, first, sequence_id};
  endfunction

  function automatic logic [255:0] write_header(input logic [2:0] bank, input logic [3:0] frame,
                                                input logic [4:0] line, input logic [4:0] beats);
    return {239'd0, beats - 5'd1, line, frame, bank};
  endfunction

  // Reset as the interface gives it: a fall between edges that acts at the
  // third edge after it, low for four cycles, then released between edges.
  task automatic apply_reset(input string name);
    @(posedge kv_clk);
    #(INPUT_DELAY);
    kv_rst_n = 1'b0;
    repeat (3) @(posedge kv_clk);
    #1;
    checking = 1'b1;
    begin_window({name, " reset"});
    wait_cycles(1);
    #(PERIOD / 2);
    kv_rst_n = 1'b1;
    begin_window({name, " clear"});
    fork
      begin
        wait (desc_ready === 1'b1 && wr_ready === 1'b1);
        $display("READY %s cycle %0d", name, cycle);
      end
      begin
        wait_cycles(CLEAR_CYCLES);
        $display("STUCK %s: desc_ready=%b wr_ready=%b after %0d cycles", name, desc_ready, wr_ready, CLEAR_CYCLES);
        $finish;
      end
    join_any
    disable fork;
  endtask

  task automatic gather_traffic(input string name, input int blocks);
    int first_lasts;
    begin_window({name, " traffic"});
    first_lasts = lasts;
    send_descriptor(register_write(8'h00, 32'd16));
    for (int block = 0; block < blocks; block++)
      send_descriptor(entry_write(4'd1, block[6:0], 4'd2, 3'(block + 1), 4'd3, 3'(block + 2), 4'd4));
    send_write(1'b1, write_header(3'd1, 4'd3, 5'd0, 5'd2));
    send_write(1'b0, {8{32'h5a5a_0f0f}});
    send_write(1'b0, {8{32'h0123_4567}});
    send_descriptor(gather(4'd1, 7'd0, blocks[3:0], 4'd2));
  endtask

  initial begin
    // Power-up: every register and memory starts at X, before any reset.
    wait_cycles(4);
    apply_reset("first");
    begin_window("first idle");
    wait_cycles(50);

    gather_traffic("first", 2);
    fork
      begin
        wait (lasts == 1);
        $display("GATHER first done cycle %0d, %0d lines", cycle, lines);
      end
      begin
        wait_cycles(GATHER_CYCLES);
        $display("STUCK first gather: %0d lines after %0d cycles", lines, GATHER_CYCLES);
        $finish;
      end
    join_any
    disable fork;
    begin_window("first after traffic");
    wait_cycles(20);

    // A second gather is cut by a reset after its first lines.
    gather_traffic("second", 2);
    fork
      begin
        wait (lines >= 128 + 20);
        $display("CUT second gather cycle %0d, %0d lines", cycle, lines);
      end
      begin
        wait_cycles(GATHER_CYCLES);
        $display("STUCK second gather: %0d lines after %0d cycles", lines, GATHER_CYCLES);
        $finish;
      end
    join_any
    disable fork;
    apply_reset("second");
    begin_window("second idle");
    wait_cycles(50);

    $display("DONE cycle %0d, %0d unknown events", cycle, unknown_events);
    $finish;
  end

endmodule
