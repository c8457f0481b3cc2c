// Multicast stage. Each core has a credit counter that a line sent takes one
// from and a returned credit adds one to, never above credit_init. A line may
// be sent only while every active core has a credit: an enabled core that no
// core_enable write in the link drops. The sent line goes from
// the return register to a west and an east distribution register and from
// there to the eight port register groups at the pins.
module kvms_multicast
  import kvms_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  credit_write,
  input  logic                                  enable_write,
  input  logic [7:0]                            register_data,
  output logic                                  credits_home,
  output logic                                  credits_unset,
  output logic [NUM_CORES-1:0]                  core_enable,
  input  logic [NUM_CORES-1:0]                  drop_next,

  input  logic [NUM_CORES-1:0]                  core_credit,
  output logic                                  credits_ok,
  input  logic                                  line_sent,

  input  logic                                  return_valid,
  input  logic                                  return_kv,
  input  logic                                  return_last,
  input  logic [LINE_BITS-1:0]                  return_data,

  output logic [NUM_CORES-1:0]                  core_valid,
  output logic [NUM_CORES-1:0]                  core_kv,
  output logic [NUM_CORES-1:0]                  core_last,
  output logic [NUM_CORES-1:0][LINE_BITS-1:0]   core_data,

  output logic                                  gather_done,
  output logic                                  credit_error
);

  localparam int HALF = NUM_CORES / 2;

  logic [5:0]                   credit_init;
  logic [NUM_CORES-1:0]         credit_pin;
  logic [NUM_CORES-1:0]         credit_return;
  logic [NUM_CORES-1:0][5:0]    credit_count;
  logic [NUM_CORES-1:0]         has_credit;
  logic [NUM_CORES-1:0]         excess;
  logic [NUM_CORES-1:0]         home;
  logic [NUM_CORES-1:0]         active;

  logic [1:0]                   distribution_valid;
  logic [1:0]                   distribution_kv;
  logic [1:0]                   distribution_last;
  logic [1:0][LINE_BITS-1:0]    distribution_data;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_init <= '0;
      core_enable <= '1;
    end else begin
      if (credit_write) begin
        credit_init <= register_data[5:0];
      end
      if (enable_write) begin
        core_enable <= register_data;
      end
    end
  end

  // Enabled and not dropped by a write still in the link. A newly enabled
  // core's counter is loaded by the register write alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '1;
    end else begin
      active <= (enable_write ? register_data : core_enable) & ~drop_next;
    end
  end

  // returned credits, registered at the pin and once more here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= '0;
      credit_return <= '0;
    end else begin
      credit_pin <= core_credit;
      credit_return <= credit_pin;
    end
  end

  // credit counters
  for (genvar n = 0; n < NUM_CORES; n++) begin : g_core
    logic [5:0] after_send;
    logic [5:0] next_count;

    assign after_send = credit_count[n] - 6'(line_sent && active[n]);
    assign excess[n] = credit_return[n] && after_send == credit_init;
    assign home[n] = !active[n] || credit_count[n] == credit_init;

    always_comb begin
      next_count = after_send + 6'(credit_return[n] && !excess[n]);
      if (credit_write) begin
        next_count = register_data[5:0];
      end
      if (enable_write && register_data[n] && !core_enable[n]) begin
        next_count = credit_init;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[n] <= '0;
        has_credit[n] <= 1'b0;
      end else begin
        credit_count[n] <= next_count;
        has_credit[n] <= next_count != '0;
      end
    end
  end

  assign credits_ok = &(has_credit | ~active);
  assign credits_unset = credit_init == '0;

  // Every credit is home when every active counter is full and no returned
  // credit is still in the two registers, or arriving at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      credits_home <= &home && (core_credit | credit_pin | credit_return) == '0;
      credit_error <= excess != '0;
    end
  end

  // Distribution registers, west for cores 0 to 3 and east for 4 to 7. The
  // copies here and in the port groups are marked keep, because synthesis
  // would otherwise merge registers that load the same value.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distribution_valid <= '0;
      distribution_kv <= '0;
      distribution_last <= '0;
    end else begin
      distribution_valid <= {2{return_valid}};
      distribution_kv <= {2{return_kv}};
      distribution_last <= {2{return_last}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    distribution_data <= {2{return_data}};
  end

  // port register groups
  for (genvar n = 0; n < NUM_CORES; n++) begin : g_port
    localparam int SIDE = n / HALF;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        core_valid[n] <= 1'b0;
        core_kv[n] <= 1'b0;
        core_last[n] <= 1'b0;
      end else begin
        core_valid[n] <= distribution_valid[SIDE];
        core_kv[n] <= distribution_kv[SIDE];
        core_last[n] <= distribution_last[SIDE];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      core_data[n] <= distribution_data[SIDE];
    end
  end

  // Core 0's port register sits next to the descriptor link, which counts
  // gathers in flight until the last line has left the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_done <= 1'b0;
    end else begin
      gather_done <= core_last[0];
    end
  end

endmodule
