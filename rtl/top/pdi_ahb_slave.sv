// AHB-Lite slave in the fabric clock domain. A served access loads the held
// address and write data, raises the request of a four-phase handshake into
// the core domain and inserts wait states until the acknowledge has risen and
// fallen again, so every access starts with the handshake idle on both sides.
// Other transfers and every access while the core is in reset get ERROR.
module pdi_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [4:0]  word_hold,
  output logic        write_hold,
  output logic [31:0] wdata_hold,
  input  logic        ack,
  input  logic [31:0] rdata_hold
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WAIT_ACK,
    WAIT_RELEASE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        transfer;
  logic [4:0]  word;
  logic        in_map;
  logic        serve;
  logic        start;
  logic [1:0]  settle;
  logic        idle;

  pdi_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // address phase decode
  assign transfer = hsel & htrans[1] & hready & ((state == IDLE) | (state == ERROR_SECOND));
  assign word = haddr[6:2];
  assign in_map = (haddr[15:7] == '0) & (haddr[1:0] == 2'b00) & (hsize == 3'd2) & ((word <= 5'd5) | ((word >= 5'd8) & (word <= 5'd19)));
  assign serve = in_map & core_rst_n;
  assign start = transfer & serve;

  // The acknowledge synchronizer shows its reset value for two cycles after
  // the fabric reset, while the core may still hold the acknowledge of an
  // access that the reset cut off. A request is raised only once the real
  // acknowledge has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign idle = settle[1] & ~ack_sync;

  // protocol state and registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          if (start) begin
            state <= WRITE_DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        WRITE_DATA: begin
          if (!core_rst_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (idle) begin
            state <= WAIT_ACK;
          end
        end
        // The request rises one edge after the held data are loaded. A
        // fabric reset that falls close to an edge can then stop the load or
        // the request, but never raise the request over stale data.
        WAIT_ACK: begin
          if (ack_sync) begin
            state <= WAIT_RELEASE;
            req <= 1'b0;
          end else if (!core_rst_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req <= 1'b0;
          end else begin
            req <= 1'b1;
          end
        end
        WAIT_RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // Held registers have no reset; their enables are off during the fabric
  // reset, so a reset never changes what the core side may still be reading.
  always_ff @(posedge clk) begin
    if (rst_n & start) begin
      word_hold <= word;
      write_hold <= hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (state == WRITE_DATA) & write_hold & core_rst_n & idle) begin
      wdata_hold <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (state == WAIT_ACK) & ack_sync & ~write_hold) begin
      hrdata <= rdata_hold;
    end
  end

endmodule
