module ccb_core_regs (
  input  logic        clk,
  input  logic        rst,
  output logic        wake,

  input  logic        core_req,
  input  logic        core_write,
  input  logic [11:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_error,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,

  output logic [7:0]  merge_window,
  output logic        inject_parity,
  input  logic        inject_done,
  input  logic        clear_done,
  input  logic        link_up,
  input  logic        parity_seen,
  input  logic        inv_full,
  input  logic        req_full,
  input  logic        inval_sent,
  input  logic        release_sent
);

  localparam logic [9:0] CONTROL_WORD = 10'h040;
  localparam logic [9:0] STATUS_WORD = 10'h041;
  localparam logic [9:0] INVAL_COUNT_WORD = 10'h042;
  localparam logic [9:0] RELEASE_COUNT_WORD = 10'h043;

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          req_sync;
  logic          abandoned;
  logic          ack;
  logic          error;
  logic [31:0]   read_data;
  logic [7:0]    window_cycles;
  logic          inject;
  logic [31:0]   inval_count;
  logic [31:0]   release_count;

  ccb_sync u_req_sync (
    .clk(clk),
    .rst(rst),
    .async_in(core_req),
    .sync_out(req_sync)
  );

  // core_write, core_addr and core_wdata are held by the pclk side from the
  // request to the acknowledge, and are sampled only while req_sync is high
  logic take;
  logic is_register;
  logic is_window;
  logic [31:0] register_data;

  assign take = (state == IDLE) & req_sync;
  assign is_register = core_addr[11:4] == 8'h10;
  assign is_window = core_addr[11];

  always_comb begin
    case (core_addr[11:2])
      CONTROL_WORD: register_data = {23'b0, inject, window_cycles};
      STATUS_WORD: register_data = {27'b0, req_full, inv_full, parity_seen, link_up, clear_done};
      INVAL_COUNT_WORD: register_data = inval_count;
      RELEASE_COUNT_WORD: register_data = release_count;
      default: register_data = '0;
    endcase
  end

  // handshake and window access
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      error <= 1'b0;
      abandoned <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take & is_window) begin
            reg_valid <= 1'b1;
            abandoned <= 1'b0;
            state <= WINDOW;
          end else if (take) begin
            ack <= 1'b1;
            error <= ~is_register;
            state <= ACKNOWLEDGE;
          end
        end

        // the pclk side drops its request on preset_sync; the PHY access is
        // still finished, and its result is then dropped without an acknowledge
        WINDOW: begin
          if (~req_sync)
            abandoned <= 1'b1;
          if (reg_ready) begin
            reg_valid <= 1'b0;
            if (abandoned | ~req_sync) begin
              state <= IDLE;
            end else begin
              ack <= 1'b1;
              error <= 1'b0;
              state <= ACKNOWLEDGE;
            end
          end
        end

        default: begin
          if (~req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~is_window)
      read_data <= register_data;
    else if (state == WINDOW & reg_ready)
      read_data <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (take & is_window) begin
      reg_write <= core_write;
      reg_addr <= {1'b0, core_addr[10:0]};
      reg_wdata <= core_wdata;
    end
  end

  // control register
  logic control_write;

  assign control_write = take & core_write & (core_addr[11:2] == CONTROL_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_cycles <= 8'd8;
      inject <= 1'b0;
    end else if (control_write) begin
      window_cycles <= core_wdata[7:0];
      inject <= core_wdata[8];
    end else if (inject_done) begin
      inject <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      inval_count <= '0;
      release_count <= '0;
    end else begin
      if (inval_sent)
        inval_count <= inval_count + 32'd1;
      if (release_sent)
        release_count <= release_count + 32'd1;
    end
  end

  // core_req may rise in any cycle and only the synchronizer can see it, so
  // the clock of this unit must never stop
  assign wake = 1'b1;

  assign core_ack = ack;
  assign core_error = error;
  assign core_rdata = read_data;
  assign merge_window = window_cycles;
  assign inject_parity = inject;

endmodule
