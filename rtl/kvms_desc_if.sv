// Descriptor link. Beats are taken into the input register under the pins and
// handed in link order to the unit that executes them, through a four-entry
// queue at the centre that is bypassed when it is empty. The ready flag at the
// pin runs on credits that the centre returns as packets leave, so both ends of
// the long crossing are registers. A packet leaves the head only when its order
// rule allows it, and a fence also drops the ready flag until it passes. A
// core_enable write that sets no bit clear in the value that the writes ahead
// of it leave drops its cleared cores from the edge after it enters the link,
// ahead of whatever waits at the head.
module kvms_desc_if
  import kvms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  banks_ready,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  // No packet uses bits 59:40.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  kv_error,

  output logic                  gather_start,
  output logic [3:0]            gather_sequence,
  output logic [6:0]            gather_first,
  output logic [3:0]            gather_last,
  output logic [3:0]            gather_head,
  input  logic                  gather_ready,
  input  logic                  walks_idle,
  input  logic                  gather_done,

  output logic                  entry_valid,
  output logic [2:0]            entry_bank,
  output logic [7:0]            entry_index,
  output logic [ENTRY_BITS-1:0] entry_data,
  output logic [FLIP_BITS-1:0]  entry_flip,
  input  logic                  entry_grant,

  output logic                  credit_write,
  output logic                  enable_write,
  output logic [7:0]            register_data,
  input  logic                  credits_home,
  input  logic                  credits_unset,
  input  logic [7:0]            core_enable,
  output logic [7:0]            drop_next,
  output logic                  line_flip_write,
  output logic [FLIP_BITS:0]    line_flip,

  input  logic                  packet_done,

  input  logic                  gather_error,
  input  logic                  write_error,
  input  logic                  line_error,
  input  logic                  credit_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PACKET_BITS = 44;

  logic                   ready;
  logic                   accept;
  logic [2:0]             credits;
  logic [2:0]             next_credits;
  logic                   fence_hold;
  logic                   next_fence_hold;
  logic                   credit_return;
  logic                   fence_pass;

  logic                   input_valid;
  logic [PACKET_BITS-1:0] input_packet;

  logic [PACKET_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   input_enable_write;
  logic [7:0]             link_enable;
  logic [7:0]             input_drops;
  logic [7:0]             queue_drops [QUEUE_DEPTH];

  logic                   head_valid;
  logic [PACKET_BITS-1:0] head;
  logic [3:0]             head_kind;
  logic                   head_gather;
  logic                   head_register;
  logic                   head_entry;
  logic                   head_fence;
  logic                   head_unknown;
  logic [7:0]             register_address;
  logic [31:0]            register_value;
  logic                   head_allowed;
  logic                   head_done;

  logic [2:0]             in_flight;
  logic                   idle;
  logic                   adds_cores;
  logic [15:0]            completed;
  logic [15:0]            fence_count;
  logic                   packet_count;
  logic                   fence_ready;
  logic                   entry_flip_pending;
  logic [FLIP_BITS-1:0]   entry_flip_value;
  logic                   error_clear;
  logic                   error_set;

  // Ready at the pin. The reset clears it in the cycle before the registers
  // reset, so no beat is taken at the edge that resets us.
  assign desc_ready = ready && rst_n;
  assign accept = desc_valid && desc_ready;

  assign next_credits = credits - 3'(accept) + 3'(credit_return);
  assign next_fence_hold = (fence_hold && !fence_pass) || (accept && desc_data[63:60] == KIND_FENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(QUEUE_DEPTH);
      fence_hold <= 1'b0;
      ready <= 1'b0;
    end else begin
      credits <= next_credits;
      fence_hold <= next_fence_hold;
      ready <= banks_ready && next_credits != '0 && !next_fence_hold;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_packet <= {desc_data[63:60], desc_data[39:0]};
    end
  end

  // link queue
  assign queue_empty = queue_count == '0;
  assign queue_push = input_valid && !(queue_empty && head_done);
  assign queue_pop = !queue_empty && head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= input_packet;
    end
  end

  // Cores that a core_enable write in the link drops before it reaches the
  // head: the zero bits of a write that sets no bit clear in link_enable, the
  // value that the core_enable writes accepted before it leave in link order
  // (the value of core_enable when it reaches the head). A queue entry counts
  // while it holds a packet, up to the edge at which the packet leaves the
  // head and the register write makes the drop lasting. The mask is written to
  // the free entry at the write pointer whenever the input register holds a
  // packet, and counts only once the packet has been pushed there.
  assign input_enable_write = input_valid && input_packet[43:40] == KIND_REGISTER
                              && input_packet[7:0] == REG_CORE_ENABLE;
  assign input_drops = (input_enable_write && (input_packet[15:8] & ~link_enable) == '0)
                       ? ~input_packet[15:8] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= '1;
    end else if (input_enable_write) begin
      link_enable <= input_packet[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      queue_drops[queue_write] <= input_drops;
    end
  end

  // An entry holds a packet when its distance from the read pointer, modulo
  // the queue depth, is below the count.
  always_comb begin
    drop_next = input_drops;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if ({1'b0, 2'(2'(entry) - queue_read)} < queue_count) begin
        drop_next = drop_next | queue_drops[entry];
      end
    end
  end

  // head of the link
  assign head_valid = input_valid || !queue_empty;
  assign head = queue_empty ? input_packet : queue[queue_read];
  assign head_kind = head[43:40];
  assign head_gather = head_kind == KIND_GATHER;
  assign head_register = head_kind == KIND_REGISTER;
  assign head_entry = head_kind == KIND_ENTRY;
  assign head_fence = head_kind == KIND_FENCE;
  assign head_unknown = !(head_gather || head_register || head_entry || head_fence);
  assign register_address = head[7:0];
  assign register_value = head[39:8];

  assign idle = in_flight == '0;
  assign adds_cores = (register_value[7:0] & ~core_enable) != '0;
  assign fence_count = head[15:0];
  assign fence_ready = completed >= fence_count;

  always_comb begin
    head_allowed = 1'b1;
    if (head_gather) begin
      head_allowed = gather_ready && !entry_valid;
    end
    if (head_entry) begin
      head_allowed = walks_idle && !entry_valid;
    end
    if (head_fence) begin
      head_allowed = fence_ready;
    end
    // While credit_init is 0 no enabled core can have been sent a line, so
    // the first write may load the counters under a gather that waits for it.
    if (head_register && register_address == REG_CREDIT_INIT) begin
      head_allowed = (idle || credits_unset) && credits_home;
    end
    if (head_register && register_address == REG_CORE_ENABLE && adds_cores) begin
      head_allowed = idle;
    end
  end

  assign head_done = head_valid && head_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      fence_pass <= 1'b0;
    end else begin
      credit_return <= head_done;
      fence_pass <= head_done && head_fence;
    end
  end

  // gather
  assign gather_start = head_done && head_gather;
  assign gather_sequence = head[3:0];
  assign gather_first = head[10:4];
  assign gather_last = head[14:11];
  assign gather_head = head[18:15];

  // A gather counts as in flight until its last line has left the core ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(gather_start) - 3'(gather_done);
    end
  end

  // page-table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_bank <= '0;
      entry_index <= '0;
      entry_flip <= '0;
    end else if (head_done && head_entry) begin
      entry_valid <= 1'b1;
      entry_bank <= head[6:4];
      entry_index <= {head[3:0], head[10:7]};
      entry_flip <= entry_flip_pending ? entry_flip_value : '0;
    end else if (entry_grant) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done && head_entry) begin
      entry_data <= head[36:11];
    end
  end

  // Register writes. credit_init and core_enable are written as the packet
  // leaves the head, so the next pop already sees a dropped core.
  assign credit_write = head_done && head_register && register_address == REG_CREDIT_INIT;
  assign enable_write = head_done && head_register && register_address == REG_CORE_ENABLE;
  assign register_data = register_value[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_flip_write <= 1'b0;
      line_flip <= '0;
    end else begin
      line_flip_write <= head_done && head_register && register_address == REG_ERROR_INJECT;
      line_flip <= register_value[FLIP_BITS:0];
    end
  end

  // Bit 20 of error_inject picks the target. A new value replaces a pending
  // one of either target, so the line side is told on every write too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_flip_pending <= 1'b0;
      entry_flip_value <= '0;
    end else if (head_done && head_register && register_address == REG_ERROR_INJECT) begin
      entry_flip_pending <= register_value[FLIP_BITS];
      entry_flip_value <= register_value[FLIP_BITS-1:0];
    end else if (head_done && head_entry) begin
      entry_flip_pending <= 1'b0;
    end
  end

  // Completed write packets since the last fence. Packets beyond a fence's
  // count stay for the next one, and the count saturates rather than wraps.
  assign packet_count = packet_done && completed != '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= '0;
    end else if (head_done && head_fence) begin
      completed <= completed - fence_count + 16'(packet_count);
    end else begin
      completed <= completed + 16'(packet_count);
    end
  end

  // sticky error flag
  assign error_clear = head_done && head_register && register_address == REG_ERROR_CLEAR;
  assign error_set = (head_done && head_unknown) || gather_error || write_error || line_error || credit_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_error <= 1'b0;
    end else begin
      kv_error <= (kv_error && !error_clear) || error_set;
    end
  end

endmodule
