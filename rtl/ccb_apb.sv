module ccb_apb (
  input  logic        pclk,
  input  logic        preset_sync,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // apb_paddr[1:0] is ignored by definition of the register map
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h0CCB_0001;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN
  } handshake_state_t;

  handshake_state_t state;
  logic             request;
  logic             ready;
  logic             error;
  logic [31:0]      read_data;
  logic [31:0]      scratch;
  logic             ack_sync;
  logic             in_reset_sync;

  // these synchronizers keep running through preset_sync, so that the real
  // level of core_ack is known again before the next request may start
  ccb_sync #(.WIDTH(2)) u_sync (
    .clk(pclk),
    .rst(1'b0),
    .async_in({core_ack, core_in_reset}),
    .sync_out({ack_sync, in_reset_sync})
  );

  // address decode
  logic pending;
  logic is_id;
  logic is_scratch;
  logic is_core;
  logic is_window;
  logic is_local;
  logic is_forwarded;
  logic [31:0] local_data;

  assign pending = apb_psel & apb_penable & ~ready;
  assign is_id = apb_paddr[11:2] == 10'h000;
  assign is_scratch = apb_paddr[11:2] == 10'h001;
  assign is_core = apb_paddr[11:4] == 8'h10;
  assign is_window = apb_paddr[11];
  assign is_local = is_id | is_scratch;
  assign is_forwarded = is_core | is_window;
  assign local_data = is_id ? ID_VALUE : scratch;

  // access completion
  always_ff @(posedge pclk) begin
    if (preset_sync) begin
      state <= RETURN;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      if (ready)
        ready <= 1'b0;

      case (state)
        IDLE: begin
          if (pending & is_forwarded & ~in_reset_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_sync | in_reset_sync) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= in_reset_sync | core_error;
            state <= RETURN;
          end
        end

        default: begin
          if (~ack_sync)
            state <= IDLE;
        end
      endcase

      if (pending & ~is_forwarded) begin
        ready <= 1'b1;
        error <= ~is_local;
      end

      if (pending & is_forwarded & in_reset_sync & (state != REQUEST)) begin
        ready <= 1'b1;
        error <= 1'b1;
      end
    end
  end

  // request fields, held from request to acknowledge
  always_ff @(posedge pclk) begin
    if (state == IDLE & pending & is_forwarded & ~in_reset_sync) begin
      core_write <= apb_pwrite;
      core_addr <= {apb_paddr[11:2], 2'b00};
      core_wdata <= apb_pwdata;
    end
  end

  // core_rdata and core_error are held by the clk side while core_ack is high,
  // and are sampled only once the synchronized acknowledge has arrived
  always_ff @(posedge pclk) begin
    if (preset_sync)
      read_data <= '0;
    else if (state == REQUEST & ack_sync & ~in_reset_sync)
      read_data <= core_rdata;
    else if (pending & is_local)
      read_data <= local_data;
  end

  // local registers
  always_ff @(posedge pclk) begin
    if (preset_sync)
      scratch <= '0;
    else if (pending & is_scratch & apb_pwrite)
      scratch <= apb_pwdata;
  end

  assign core_req = request;
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

endmodule
