// AHB-Lite register port

module iq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // Only htrans[1] matters, because SEQ and NONSEQ are taken alike and so
  // are IDLE and BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        hs_req,
  output logic [11:0] hs_addr,
  output logic        hs_write,
  output logic [2:0]  hs_size,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic        hs_err,
  input  logic [31:0] hs_rdata
);

  logic        rst_q;
  logic        ack_sync;
  logic        hs_req_q;
  logic [11:0] hs_addr_q;
  logic        hs_write_q;
  logic [2:0]  hs_size_q;
  logic [31:0] hs_wdata_q;
  logic        busy_q;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        take;
  logic        raise;
  logic        respond;
  logic        rdata_enable;
  logic        clk_address;
  logic        clk_wdata;
  logic        clk_rdata;

  // register the fabric reset
  always_ff @(posedge hclk) begin
    rst_q <= hresetn;
  end

  // synchronize the acknowledge
  iq_sync u_sync_ack (
    .clk (hclk),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  // handshake steps
  assign take    = hsel & htrans[1] & hready & rst_q;
  assign raise   = busy_q & ~hs_req_q & ~ack_sync;
  assign respond = busy_q & hs_req_q & ack_sync;

  // address phase capture
  iq_clock_gate u_gate_address (
    .clk         (hclk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    hs_addr_q  <= haddr;
    hs_write_q <= hwrite;
    hs_size_q  <= hsize;
  end

  // data phase capture
  iq_clock_gate u_gate_wdata (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .clk_gated   (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    hs_wdata_q <= hwdata;
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!rst_q) begin
      busy_q   <= 1'b0;
      hs_req_q <= 1'b0;
    end else begin
      if (take) begin
        busy_q <= 1'b1;
      end else if (respond) begin
        busy_q <= 1'b0;
      end
      if (raise) begin
        hs_req_q <= 1'b1;
      end else if (respond) begin
        hs_req_q <= 1'b0;
      end
    end
  end

  // OKAY or two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (!rst_q) begin
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
    end else if (take) begin
      readyout_q <= 1'b0;
      resp_q     <= 1'b0;
    end else if (respond) begin
      readyout_q <= ~hs_err;
      resp_q     <= hs_err;
    end else if (resp_q & ~readyout_q) begin
      readyout_q <= 1'b1;
    end else begin
      resp_q <= 1'b0;
    end
  end

  // Load read data only for the completing cycle of a good read. The
  // register needs no reset, because it loads zero in every other cycle, so
  // its gate opens while it holds data and in the fabric reset, which clears
  // it from an unknown start.
  assign rdata_enable = respond | (|rdata_q) | ~rst_q;

  iq_clock_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (respond & ~hs_write_q & ~hs_err) begin
      rdata_q <= hs_rdata;
    end else begin
      rdata_q <= '0;
    end
  end

  // Hold the port idle in every cycle of the fabric reset, including the
  // first one, before the response registers have taken their reset values.
  assign hreadyout = readyout_q | ~rst_q;
  assign hresp     = resp_q & rst_q;
  assign hrdata    = rdata_q & {32{rst_q}};

  // handshake outputs
  assign hs_req   = hs_req_q;
  assign hs_addr  = hs_addr_q;
  assign hs_write = hs_write_q;
  assign hs_size  = hs_size_q;
  assign hs_wdata = hs_wdata_q;

endmodule
