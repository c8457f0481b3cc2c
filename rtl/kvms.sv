// kvms top: the eight bank partitions in a row, u_bank0 in the west, and the
// shared logic of the south strip between them and the pins.
module kvms
  import kvms_pkg::*;
(
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,
  output logic                 kv_error,
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic                 wr_first,
  input  logic [LINE_BITS-1:0] wr_data,
  output logic                 core0_valid,
  output logic                 core0_kv,
  output logic                 core0_last,
  output logic [LINE_BITS-1:0] core0_data,
  input  logic                 core0_credit,
  output logic                 core1_valid,
  output logic                 core1_kv,
  output logic                 core1_last,
  output logic [LINE_BITS-1:0] core1_data,
  input  logic                 core1_credit,
  output logic                 core2_valid,
  output logic                 core2_kv,
  output logic                 core2_last,
  output logic [LINE_BITS-1:0] core2_data,
  input  logic                 core2_credit,
  output logic                 core3_valid,
  output logic                 core3_kv,
  output logic                 core3_last,
  output logic [LINE_BITS-1:0] core3_data,
  input  logic                 core3_credit,
  output logic                 core4_valid,
  output logic                 core4_kv,
  output logic                 core4_last,
  output logic [LINE_BITS-1:0] core4_data,
  input  logic                 core4_credit,
  output logic                 core5_valid,
  output logic                 core5_kv,
  output logic                 core5_last,
  output logic [LINE_BITS-1:0] core5_data,
  input  logic                 core5_credit,
  output logic                 core6_valid,
  output logic                 core6_kv,
  output logic                 core6_last,
  output logic [LINE_BITS-1:0] core6_data,
  input  logic                 core6_credit,
  output logic                 core7_valid,
  output logic                 core7_kv,
  output logic                 core7_last,
  output logic [LINE_BITS-1:0] core7_data,
  input  logic                 core7_credit,
  input  logic                 kv_clk,
  input  logic                 scan_clk,
  input  logic                 kv_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  // Chains 16 to 19 run through the top and are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]          scan_out
);

  logic clk;
  logic rst_n;

  // bank ports
  logic [NUM_BANKS-1:0]                  bank_req_valid;
  logic [NUM_BANKS-1:0][1:0]             bank_req_op;
  logic [NUM_BANKS-1:0][8:0]             bank_req_addr;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]   bank_req_wdata;
  logic [NUM_BANKS-1:0][FLIP_BITS-1:0]   bank_req_flip;
  logic [NUM_BANKS-1:0]                  bank_ret_pop;
  logic [NUM_BANKS-1:0]                  bank_ret_valid;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]   bank_ret_data;
  // Bit 0 of ret_error, a corrected word, is not reported.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][1:0]             bank_ret_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0]                  bank_walk_valid;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0]  bank_walk_data;
  logic [NUM_BANKS-1:0]                  bank_walk_error;
  logic [NUM_BANKS-1:0]                  bank_ready;
  logic                                  banks_ready;

  // descriptor link
  logic                    gather_start;
  logic [3:0]              gather_sequence;
  logic [6:0]              gather_first;
  logic [3:0]              gather_last;
  logic [3:0]              gather_head;
  logic                    gather_ready;
  logic                    walks_idle;
  logic                    gather_done;
  logic                    entry_valid;
  logic [2:0]              entry_bank;
  logic [7:0]              entry_index;
  logic [ENTRY_BITS-1:0]   entry_data;
  logic [FLIP_BITS-1:0]    entry_flip;
  logic                    entry_grant;
  logic                    credit_write;
  logic                    enable_write;
  logic [7:0]              register_data;
  logic                    credits_home;
  logic                    credits_unset;
  logic [NUM_CORES-1:0]    core_enable;
  logic [NUM_CORES-1:0]    drop_next;
  logic                    line_flip_write;
  logic [FLIP_BITS:0]      line_flip;

  // write port
  logic                    append_valid;
  logic [2:0]              append_bank;
  logic [8:0]              append_index;
  logic                    append_grant;
  logic [LINE_BITS-1:0]    write_line;
  logic                    packet_done;

  // walks and reads
  logic [NUM_BANKS-1:0]       walk_work;
  logic [NUM_BANKS-1:0][7:0]  walk_index;
  logic [NUM_BANKS-1:0]       walk_grant;
  logic                       walk_result_valid;
  logic [ENTRY_BITS-1:0]      walk_result_data;
  logic                       walk_result_error;
  logic                       read_current_valid;
  logic [2:0]                 read_current_bank;
  logic [8:0]                 read_current_index;
  logic                       read_next_valid;
  logic [2:0]                 read_next_bank;
  logic [8:0]                 read_next_index;
  logic                       read_grant_current;
  logic                       read_grant_next;
  logic [NUM_BANKS-1:0]       read_issued;

  // pops and returned lines
  logic                    credits_ok;
  logic [NUM_BANKS-1:0]    bank_pop;
  logic                    line_sent;
  logic                    pop_valid;
  logic                    pop_kv;
  logic                    pop_last;
  logic                    return_valid;
  logic                    return_kv;
  logic                    return_last;
  logic                    return_error;
  logic [LINE_BITS-1:0]    return_data;

  // cores
  logic [NUM_CORES-1:0]                 core_credit;
  logic [NUM_CORES-1:0]                 core_valid;
  logic [NUM_CORES-1:0]                 core_kv;
  logic [NUM_CORES-1:0]                 core_last;
  logic [NUM_CORES-1:0][LINE_BITS-1:0]  core_data;

  // errors
  logic                    gather_error;
  logic                    write_error;
  logic                    credit_error;

  // clock and reset
  kvms_clock_mux u_clock_mux (
    .kv_clk    (kv_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  kvms_reset_sync u_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (kv_rst_n),
    .rst_n       (rst_n)
  );

  assign scan_out[19:16] = '0;

  // shared logic
  kvms_desc_if u_desc_if (
    .clk             (clk),
    .rst_n           (rst_n),
    .banks_ready     (banks_ready),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .kv_error        (kv_error),
    .gather_start    (gather_start),
    .gather_sequence (gather_sequence),
    .gather_first    (gather_first),
    .gather_last     (gather_last),
    .gather_head     (gather_head),
    .gather_ready    (gather_ready),
    .walks_idle      (walks_idle),
    .gather_done     (gather_done),
    .entry_valid     (entry_valid),
    .entry_bank      (entry_bank),
    .entry_index     (entry_index),
    .entry_data      (entry_data),
    .entry_flip      (entry_flip),
    .entry_grant     (entry_grant),
    .credit_write    (credit_write),
    .enable_write    (enable_write),
    .register_data   (register_data),
    .credits_home    (credits_home),
    .credits_unset   (credits_unset),
    .core_enable     (core_enable),
    .drop_next       (drop_next),
    .line_flip_write (line_flip_write),
    .line_flip       (line_flip),
    .packet_done     (packet_done),
    .gather_error    (gather_error),
    .write_error     (write_error),
    .line_error      (return_error),
    .credit_error    (credit_error)
  );

  kvms_write_if u_write_if (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .banks_ready  (banks_ready),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_first     (wr_first),
    .wr_data      (wr_data),
    .append_valid (append_valid),
    .append_bank  (append_bank),
    .append_index (append_index),
    .append_grant (append_grant),
    .write_line   (write_line),
    .packet_done  (packet_done),
    .write_error  (write_error)
  );

  kvms_gather u_gather (
    .clk                (clk),
    .rst_n              (rst_n),
    .gather_start       (gather_start),
    .gather_sequence    (gather_sequence),
    .gather_first       (gather_first),
    .gather_last        (gather_last),
    .gather_head        (gather_head),
    .gather_ready       (gather_ready),
    .walks_idle         (walks_idle),
    .gather_error       (gather_error),
    .walk_work          (walk_work),
    .walk_index         (walk_index),
    .walk_grant         (walk_grant),
    .walk_result_valid  (walk_result_valid),
    .walk_result_data   (walk_result_data),
    .walk_result_error  (walk_result_error),
    .read_current_valid (read_current_valid),
    .read_current_bank  (read_current_bank),
    .read_current_index (read_current_index),
    .read_next_valid    (read_next_valid),
    .read_next_bank     (read_next_bank),
    .read_next_index    (read_next_index),
    .read_grant_current (read_grant_current),
    .read_grant_next    (read_grant_next),
    .read_issued        (read_issued),
    .credits_ok         (credits_ok),
    .line_sent          (line_sent),
    .bank_pop           (bank_pop),
    .ret_pop            (bank_ret_pop),
    .pop_valid          (pop_valid),
    .pop_kv             (pop_kv),
    .pop_last           (pop_last)
  );

  kvms_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_ready         (bank_ready),
    .banks_ready        (banks_ready),
    .walk_start         (gather_start),
    .walk_first_bank    (gather_first[2:0]),
    .walk_work          (walk_work),
    .walk_index         (walk_index),
    .walk_grant         (walk_grant),
    .read_current_valid (read_current_valid),
    .read_current_bank  (read_current_bank),
    .read_current_index (read_current_index),
    .read_next_valid    (read_next_valid),
    .read_next_bank     (read_next_bank),
    .read_next_index    (read_next_index),
    .read_grant_current (read_grant_current),
    .read_grant_next    (read_grant_next),
    .read_issued        (read_issued),
    .append_valid       (append_valid),
    .append_bank        (append_bank),
    .append_index       (append_index),
    .append_grant       (append_grant),
    .line_flip_write    (line_flip_write),
    .line_flip          (line_flip),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .entry_index        (entry_index),
    .entry_flip         (entry_flip),
    .entry_grant        (entry_grant),
    .bank_pop           (bank_pop),
    .req_valid          (bank_req_valid),
    .req_op             (bank_req_op),
    .req_addr           (bank_req_addr),
    .req_flip           (bank_req_flip)
  );

  kvms_return_mux u_return_mux (
    .clk               (clk),
    .rst_n             (rst_n),
    .pop_valid         (pop_valid),
    .pop_kv            (pop_kv),
    .pop_last          (pop_last),
    .ret_valid         (bank_ret_valid),
    .ret_data          (bank_ret_data),
    .ret_error         (bank_ret_error),
    .walk_valid        (bank_walk_valid),
    .walk_data         (bank_walk_data),
    .walk_error        (bank_walk_error),
    .return_valid      (return_valid),
    .return_kv         (return_kv),
    .return_last       (return_last),
    .return_error      (return_error),
    .return_data       (return_data),
    .walk_result_valid (walk_result_valid),
    .walk_result_data  (walk_result_data),
    .walk_result_error (walk_result_error)
  );

  kvms_multicast u_multicast (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_write  (credit_write),
    .enable_write  (enable_write),
    .register_data (register_data),
    .credits_home  (credits_home),
    .credits_unset (credits_unset),
    .core_enable   (core_enable),
    .drop_next     (drop_next),
    .core_credit   (core_credit),
    .credits_ok    (credits_ok),
    .line_sent     (line_sent),
    .return_valid  (return_valid),
    .return_kv     (return_kv),
    .return_last   (return_last),
    .return_data   (return_data),
    .core_valid    (core_valid),
    .core_kv       (core_kv),
    .core_last     (core_last),
    .core_data     (core_data),
    .gather_done   (gather_done),
    .credit_error  (credit_error)
  );

  // Write data. Lines share one bus from the write buffer, and a page-table
  // entry takes the low bits of it at the bank whose request is an entry
  // write, so a line and an entry can go to two banks in one cycle.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_write_data
    assign bank_req_wdata[k][LINE_BITS-1:ENTRY_BITS] = write_line[LINE_BITS-1:ENTRY_BITS];
    assign bank_req_wdata[k][ENTRY_BITS-1:0] = bank_req_op[k] == OP_ENTRY ? entry_data : write_line[ENTRY_BITS-1:0];
  end

  // banks, west to east
  kvms_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .req_valid  (bank_req_valid[0]),
    .req_op     (bank_req_op[0]),
    .req_addr   (bank_req_addr[0]),
    .req_wdata  (bank_req_wdata[0]),
    .req_flip   (bank_req_flip[0]),
    .ret_pop    (bank_ret_pop[0]),
    .ret_valid  (bank_ret_valid[0]),
    .ret_data   (bank_ret_data[0]),
    .ret_error  (bank_ret_error[0]),
    .walk_valid (bank_walk_valid[0]),
    .walk_data  (bank_walk_data[0]),
    .walk_error (bank_walk_error[0]),
    .bank_ready (bank_ready[0])
  );

  kvms_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .req_valid  (bank_req_valid[1]),
    .req_op     (bank_req_op[1]),
    .req_addr   (bank_req_addr[1]),
    .req_wdata  (bank_req_wdata[1]),
    .req_flip   (bank_req_flip[1]),
    .ret_pop    (bank_ret_pop[1]),
    .ret_valid  (bank_ret_valid[1]),
    .ret_data   (bank_ret_data[1]),
    .ret_error  (bank_ret_error[1]),
    .walk_valid (bank_walk_valid[1]),
    .walk_data  (bank_walk_data[1]),
    .walk_error (bank_walk_error[1]),
    .bank_ready (bank_ready[1])
  );

  kvms_bank u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .req_valid  (bank_req_valid[2]),
    .req_op     (bank_req_op[2]),
    .req_addr   (bank_req_addr[2]),
    .req_wdata  (bank_req_wdata[2]),
    .req_flip   (bank_req_flip[2]),
    .ret_pop    (bank_ret_pop[2]),
    .ret_valid  (bank_ret_valid[2]),
    .ret_data   (bank_ret_data[2]),
    .ret_error  (bank_ret_error[2]),
    .walk_valid (bank_walk_valid[2]),
    .walk_data  (bank_walk_data[2]),
    .walk_error (bank_walk_error[2]),
    .bank_ready (bank_ready[2])
  );

  kvms_bank u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .req_valid  (bank_req_valid[3]),
    .req_op     (bank_req_op[3]),
    .req_addr   (bank_req_addr[3]),
    .req_wdata  (bank_req_wdata[3]),
    .req_flip   (bank_req_flip[3]),
    .ret_pop    (bank_ret_pop[3]),
    .ret_valid  (bank_ret_valid[3]),
    .ret_data   (bank_ret_data[3]),
    .ret_error  (bank_ret_error[3]),
    .walk_valid (bank_walk_valid[3]),
    .walk_data  (bank_walk_data[3]),
    .walk_error (bank_walk_error[3]),
    .bank_ready (bank_ready[3])
  );

  kvms_bank u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .req_valid  (bank_req_valid[4]),
    .req_op     (bank_req_op[4]),
    .req_addr   (bank_req_addr[4]),
    .req_wdata  (bank_req_wdata[4]),
    .req_flip   (bank_req_flip[4]),
    .ret_pop    (bank_ret_pop[4]),
    .ret_valid  (bank_ret_valid[4]),
    .ret_data   (bank_ret_data[4]),
    .ret_error  (bank_ret_error[4]),
    .walk_valid (bank_walk_valid[4]),
    .walk_data  (bank_walk_data[4]),
    .walk_error (bank_walk_error[4]),
    .bank_ready (bank_ready[4])
  );

  kvms_bank u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .req_valid  (bank_req_valid[5]),
    .req_op     (bank_req_op[5]),
    .req_addr   (bank_req_addr[5]),
    .req_wdata  (bank_req_wdata[5]),
    .req_flip   (bank_req_flip[5]),
    .ret_pop    (bank_ret_pop[5]),
    .ret_valid  (bank_ret_valid[5]),
    .ret_data   (bank_ret_data[5]),
    .ret_error  (bank_ret_error[5]),
    .walk_valid (bank_walk_valid[5]),
    .walk_data  (bank_walk_data[5]),
    .walk_error (bank_walk_error[5]),
    .bank_ready (bank_ready[5])
  );

  kvms_bank u_bank6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .req_valid  (bank_req_valid[6]),
    .req_op     (bank_req_op[6]),
    .req_addr   (bank_req_addr[6]),
    .req_wdata  (bank_req_wdata[6]),
    .req_flip   (bank_req_flip[6]),
    .ret_pop    (bank_ret_pop[6]),
    .ret_valid  (bank_ret_valid[6]),
    .ret_data   (bank_ret_data[6]),
    .ret_error  (bank_ret_error[6]),
    .walk_valid (bank_walk_valid[6]),
    .walk_data  (bank_walk_data[6]),
    .walk_error (bank_walk_error[6]),
    .bank_ready (bank_ready[6])
  );

  kvms_bank u_bank7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .req_valid  (bank_req_valid[7]),
    .req_op     (bank_req_op[7]),
    .req_addr   (bank_req_addr[7]),
    .req_wdata  (bank_req_wdata[7]),
    .req_flip   (bank_req_flip[7]),
    .ret_pop    (bank_ret_pop[7]),
    .ret_valid  (bank_ret_valid[7]),
    .ret_data   (bank_ret_data[7]),
    .ret_error  (bank_ret_error[7]),
    .walk_valid (bank_walk_valid[7]),
    .walk_data  (bank_walk_data[7]),
    .walk_error (bank_walk_error[7]),
    .bank_ready (bank_ready[7])
  );

  // core ports
  assign core0_valid = core_valid[0];
  assign core0_kv = core_kv[0];
  assign core0_last = core_last[0];
  assign core0_data = core_data[0];
  assign core_credit[0] = core0_credit;

  assign core1_valid = core_valid[1];
  assign core1_kv = core_kv[1];
  assign core1_last = core_last[1];
  assign core1_data = core_data[1];
  assign core_credit[1] = core1_credit;

  assign core2_valid = core_valid[2];
  assign core2_kv = core_kv[2];
  assign core2_last = core_last[2];
  assign core2_data = core_data[2];
  assign core_credit[2] = core2_credit;

  assign core3_valid = core_valid[3];
  assign core3_kv = core_kv[3];
  assign core3_last = core_last[3];
  assign core3_data = core_data[3];
  assign core_credit[3] = core3_credit;

  assign core4_valid = core_valid[4];
  assign core4_kv = core_kv[4];
  assign core4_last = core_last[4];
  assign core4_data = core_data[4];
  assign core_credit[4] = core4_credit;

  assign core5_valid = core_valid[5];
  assign core5_kv = core_kv[5];
  assign core5_last = core_last[5];
  assign core5_data = core_data[5];
  assign core_credit[5] = core5_credit;

  assign core6_valid = core_valid[6];
  assign core6_kv = core_kv[6];
  assign core6_last = core_last[6];
  assign core6_data = core_data[6];
  assign core_credit[6] = core6_credit;

  assign core7_valid = core_valid[7];
  assign core7_kv = core_kv[7];
  assign core7_last = core_last[7];
  assign core7_data = core_data[7];
  assign core_credit[7] = core7_credit;

endmodule
