// AXI4-Lite slave of the register port, in the axi_clk domain.
// It takes one command at a time, holds it in its own flops and hands it to
// the register file with a four-phase handshake: request up, acknowledge up,
// request down, acknowledge down. The register file keeps the handover state,
// so a reset of either domain alone leaves no command without its one
// response. A command that the core domain cut with its reset is answered
// SLVERR, and no command is taken while the core shows one in progress.
module atu_axi_frontend (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // command to the core domain
  output logic        cmd_request,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic        cmd_strobe_full,
  output logic        ready_open,

  // handover state from the core domain
  input  logic        core_engaged,
  input  logic        core_ack,
  input  logic        core_cut,
  input  logic [31:0] core_rdata,
  input  logic        core_error,

  // interrupt and error status from the core domain
  input  logic        irq_level,
  input  logic        log_valid,
  input  logic        uncorrectable,
  output logic        irq,
  output logic        err_log_valid,
  output logic        err_uncorrectable
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   reset;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   aw_taken;
  logic   w_taken;
  logic   aw_handshake;
  logic   w_handshake;
  logic   ar_handshake;
  logic   aw_done;
  logic   w_done;
  logic   core_free;

  // The synchronized reset is registered once, like the core domain's.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Gate every ready with the reset that this logic sees, so no handshake
  // completes at the edge where the front end clears.
  assign s_axil_awready = awready_q && !reset;
  assign s_axil_wready = wready_q && !reset;
  assign s_axil_arready = arready_q && !reset;

  assign aw_handshake = s_axil_awvalid && s_axil_awready;
  assign w_handshake = s_axil_wvalid && s_axil_wready;
  assign ar_handshake = s_axil_arvalid && s_axil_arready;
  assign aw_done = aw_taken || aw_handshake;
  assign w_done = w_taken || w_handshake;

  assign core_free = !core_engaged && !core_ack && !core_cut;
  assign ready_open = awready_q || wready_q || arready_q;

  // command sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      cmd_request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          aw_taken <= 1'b0;
          w_taken <= 1'b0;
          if (core_free && (s_axil_awvalid || s_axil_wvalid)) begin
            state <= WRITE_ACCEPT;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end else if (core_free && s_axil_arvalid) begin
            state <= READ_ACCEPT;
            arready_q <= 1'b1;
          end
        end

        // A core reset closes the readies until the core is free again.
        WRITE_ACCEPT: begin
          if (aw_handshake) begin
            aw_taken <= 1'b1;
          end
          if (w_handshake) begin
            w_taken <= 1'b1;
          end
          awready_q <= !aw_done && !core_cut;
          wready_q <= !w_done && !core_cut;
          if (aw_done && w_done) begin
            state <= REQUEST;
            cmd_request <= 1'b1;
          end
        end

        READ_ACCEPT: begin
          arready_q <= !ar_handshake && !core_cut;
          if (ar_handshake) begin
            state <= REQUEST;
            cmd_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (core_ack || core_cut) begin
            state <= RESPOND;
            cmd_request <= 1'b0;
            s_axil_bvalid <= cmd_write;
            s_axil_rvalid <= !cmd_write;
          end
        end

        default: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // command fields
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cmd_write <= s_axil_awvalid || s_axil_wvalid;
    end
    if (aw_handshake) begin
      cmd_addr <= s_axil_awaddr[15:2];
    end else if (ar_handshake) begin
      cmd_addr <= s_axil_araddr[15:2];
    end
    if (w_handshake) begin
      cmd_wdata <= s_axil_wdata;
      cmd_strobe_full <= s_axil_wstrb == 4'hF;
    end
  end

  // response, from the acknowledge or SLVERR for a cut command
  always_ff @(posedge clk) begin
    if (state == REQUEST && (core_ack || core_cut)) begin
      s_axil_bresp <= (core_ack && !core_error) ? RESP_OKAY : RESP_SLVERR;
      s_axil_rresp <= (core_ack && !core_error) ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata <= core_ack ? core_rdata : 32'd0;
    end
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      irq <= 1'b0;
      err_log_valid <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      irq <= irq_level;
      err_log_valid <= log_valid;
      err_uncorrectable <= uncorrectable;
    end
  end

  // Assertions count only after a reset held for two cycles, since a random start is no state of
  // the design and may show a reset for one cycle.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  b_stable: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (s_axil_bvalid && !s_axil_bready) |=> s_axil_bvalid && $stable(s_axil_bresp));
  r_stable: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (s_axil_rvalid && !s_axil_rready) |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp));
  one_command: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(ready_open && cmd_request));

endmodule
