// Control, status and event counter registers

module iq_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hs_req,
  input  logic [11:0] hs_addr,
  input  logic        hs_write,
  input  logic [2:0]  hs_size,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic        hs_err,
  output logic [31:0] hs_rdata,
  output logic        crit_enable,
  output logic        starve_enable,
  output logic        predict_enable,
  output logic        train_enable,
  output logic        train_aged_disable,
  output logic [1:0]  lmc_thresh,
  output logic [1:0]  bf_thresh,
  output logic [5:0]  starve_limit,
  input  logic [2:0]  dispatch_inc,
  input  logic [2:0]  issue_inc,
  input  logic [2:0]  critical_inc,
  input  logic [2:0]  conflict_inc,
  input  logic [1:0]  train_drop_inc,
  input  logic [3:0]  train_write_inc,
  input  logic [2:0]  starve_inc,
  input  logic        starve_possible,
  input  logic        flush_inc,
  input  logic        init_done
);

  localparam logic [31:0] ID_VALUE = 32'h4751_0002;
  localparam logic [3:0]  REVISION = ID_VALUE[3:0];

  localparam logic [3:0] INDEX_ID     = 4'd0;
  localparam logic [3:0] INDEX_CTRL   = 4'd1;
  localparam logic [3:0] INDEX_THRESH = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_LAST   = 4'd11;

  localparam int COUNTERS = 8;

  logic                    rst_q;
  logic                    hs_ack_q;
  logic                    hs_err_q;
  logic [31:0]             hs_rdata_q;
  logic                    req_sync;
  logic                    perform;
  logic [3:0]              index;
  logic                    mapped;
  logic                    read_only;
  logic                    error;
  logic                    write;
  logic [31:0]             read_value;
  logic [COUNTERS-1:0]     counter_write;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic                    config_enable;
  logic                    clk_response;
  logic [3:0]              revision;
  logic                    clk_config;
  logic [COUNTERS-1:0]     clk_counter;

  // register the core reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // synchronize the request
  iq_sync u_sync_req (
    .clk (clk),
    .d   (hs_req),
    .q   (req_sync)
  );

  // decode the access
  assign perform   = req_sync & ~hs_ack_q;
  assign index     = hs_addr[5:2];
  assign mapped    = (hs_addr[11:6] == 6'd0) & (hs_addr[1:0] == 2'd0) & (index <= INDEX_LAST);
  assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS);
  assign error     = ~rst_q | ~mapped | (hs_size != 3'd2) | (hs_write & read_only);
  assign write     = perform & hs_write & ~error;

  // The acknowledge follows the synchronized request and has no reset, so
  // that a transfer seen during a core reset still completes with ERROR.
  always_ff @(posedge clk) begin
    hs_ack_q <= req_sync;
  end

  // Load the response
  // The response has no reset, so its gate stays closed in a core reset and a
  // transfer performed before the reset still returns its data.
  iq_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    hs_err_q   <= error;
    hs_rdata_q <= read_value;
  end

  // response outputs
  assign hs_ack   = hs_ack_q;
  assign hs_err   = hs_err_q;
  assign hs_rdata = hs_rdata_q;

  // Metal revision
  // Each bit of the revision comes from a tie cell of its own, which a metal-only change can
  // swap for the spare tie cell of the other value placed beside it.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    iq_tie_cell #(.VALUE(REVISION[bit_index])) u_tie (
      .value (revision[bit_index])
    );
  end

  // read multiplexer
  always_comb begin
    case (index)
      INDEX_ID:     read_value = {ID_VALUE[31:4], revision};
      INDEX_CTRL:   read_value = {27'd0, train_aged_disable, train_enable, predict_enable, starve_enable, crit_enable};
      INDEX_THRESH: read_value = {18'd0, starve_limit, 2'd0, bf_thresh, 2'd0, lmc_thresh};
      INDEX_STATUS: read_value = {31'd0, init_done};
      4'd4:         read_value = counter_q[0];
      4'd5:         read_value = counter_q[1];
      4'd6:         read_value = counter_q[2];
      4'd7:         read_value = counter_q[3];
      4'd8:         read_value = counter_q[4];
      4'd9:         read_value = counter_q[5];
      4'd10:        read_value = counter_q[6];
      4'd11:        read_value = counter_q[7];
      default:      read_value = '0;
    endcase
  end

  // configuration registers
  assign config_enable = ~rst_q | (write & ((index == INDEX_CTRL) | (index == INDEX_THRESH)));

  iq_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_q) begin
      crit_enable    <= 1'b1;
      starve_enable  <= 1'b1;
      predict_enable <= 1'b1;
      train_enable   <= 1'b1;
      train_aged_disable <= 1'b0;
      lmc_thresh     <= 2'd2;
      bf_thresh      <= 2'd2;
      starve_limit   <= 6'd32;
    end else if (write) begin
      if (index == INDEX_CTRL) begin
        crit_enable    <= hs_wdata[0];
        starve_enable  <= hs_wdata[1];
        predict_enable <= hs_wdata[2];
        train_enable   <= hs_wdata[3];
        train_aged_disable <= hs_wdata[4];
      end
      if (index == INDEX_THRESH) begin
        lmc_thresh   <= hs_wdata[1:0];
        bf_thresh    <= hs_wdata[5:4];
        starve_limit <= hs_wdata[13:8];
      end
    end
  end

  // counter increments in register order
  assign increment[0] = {1'b0, dispatch_inc};
  assign increment[1] = {1'b0, issue_inc};
  assign increment[2] = {1'b0, critical_inc};
  assign increment[3] = {1'b0, conflict_inc};
  assign increment[4] = {2'd0, train_drop_inc};
  assign increment[5] = train_write_inc;
  assign increment[6] = {1'b0, starve_inc};
  assign increment[7] = {3'd0, flush_inc};

  // event counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_write
    assign counter_write[i] = write & (index == 4'(i + 4));
  end

  // Gate the rarer counters
  // Dispatch and issue count in most cycles and keep the core clock. The
  // starvation increment comes from the request vector late in the cycle, so
  // its counter opens whenever an entry is starved, which any increment needs.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    if (i < 2) begin : g_free
      assign clk_counter[i] = clk;
    end else begin : g_gated
      logic enable;

      if (i == 6) begin : g_starve
        assign enable = ~rst_q | counter_write[i] | starve_possible;
      end else begin : g_count
        assign enable = ~rst_q | counter_write[i] | (increment[i] != 4'd0);
      end

      iq_clock_gate u_gate_counter (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .clk_gated   (clk_counter[i])
      );
    end

    // Add the increment to the low bits and select the upper count
    // The increment arrives late from the predictor and select, so it only
    // meets a four-bit adder, and the upper bits are incremented from the
    // register alone.
    logic [4:0]  low_sum;
    logic [27:0] upper_next;
    logic [31:0] counted;

    assign low_sum = {1'b0, counter_q[i][3:0]} + {1'b0, increment[i]};
    assign upper_next = counter_q[i][31:4] + 28'd1;
    assign counted = {low_sum[4] ? upper_next : counter_q[i][31:4], low_sum[3:0]};

    always_ff @(posedge clk_counter[i]) begin
      if (!rst_q) begin
        counter_q[i] <= '0;
      end else if (counter_write[i]) begin
        counter_q[i] <= hs_wdata;
      end else begin
        counter_q[i] <= counted;
      end
    end
  end

endmodule
