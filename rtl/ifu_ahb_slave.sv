// AHB-Lite configuration slave

module ifu_ahb_slave (
  input  logic hclk,
  input  logic hresetn,
  input  logic rst_n,
  input  logic core_rst_n,

  input  logic hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic ready_out,
  output logic hresp,
  output logic [31:0] hrdata,

  output logic request,
  output logic offer,
  output logic [9:0] access_index,
  output logic access_write,
  output logic [31:0] access_write_data,
  input  logic acknowledge,
  input  logic joined,
  input  logic [31:0] access_read_data
);

  // The core reset enters the steps from IDLE and WAIT to ERROR_FIRST
  // asynchronously, so each of these steps changes one state bit only.
  typedef enum logic [1:0] {
    BUS_IDLE = 2'b00,
    BUS_WAIT = 2'b01,
    BUS_ERROR_FIRST = 2'b11,
    BUS_ERROR_SECOND = 2'b10
  } bus_state_t;

  bus_state_t bus_state;
  logic core_alive;
  logic acknowledge_seen;
  logic joined_seen;
  logic link_ready;
  logic address_phase;
  logic early_access;

  // bring the core side in
  ifu_sync u_core_alive_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .async_in(core_rst_n),
    .sync_out(core_alive)
  );

  ifu_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  ifu_sync u_joined_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .async_in(joined),
    .sync_out(joined_seen)
  );

  assign address_phase = hsel & hready & htrans[1];

  // record an address phase taken while the internal reset is still low
  // This flop is cleared by the raw hresetn, which is asynchronous to hclk. A release near an edge only decides
  // whether that edge counts as inside reset, and the master makes the same choice.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      early_access <= 1'b0;
    end else if (!rst_n) begin
      early_access <= early_access | address_phase;
    end else begin
      early_access <= 1'b0;
    end
  end

  // offer the link only when both ends are clear
  always_ff @(posedge hclk) begin
    if (!rst_n || !core_alive) begin
      offer <= 1'b0;
      link_ready <= 1'b0;
    end else if (link_ready) begin
      link_ready <= joined_seen;
    end else if (offer) begin
      offer <= ~joined_seen;
      link_ready <= joined_seen;
    end else begin
      offer <= ~joined_seen & ~acknowledge_seen & ~request;
    end
  end

  // step the transfer
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE, BUS_ERROR_SECOND: begin
          if (early_access) begin
            bus_state <= BUS_ERROR_SECOND;
          end else if (address_phase && (!link_ready || !core_rst_n || (hsize != 3'b010))) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (address_phase) begin
            bus_state <= BUS_WAIT;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_WAIT: begin
          // The link falls three edges after the core reset, so an
          // acknowledge raised just before it must not end the transfer OKAY.
          if (!link_ready || !core_rst_n) begin
            bus_state <= BUS_ERROR_FIRST;
            request <= 1'b0;
          end else if (request && acknowledge_seen) begin
            bus_state <= BUS_IDLE;
            request <= 1'b0;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        default: begin
          bus_state <= BUS_ERROR_SECOND;
        end
      endcase

      // drop the request while the core is in reset
      if (!core_rst_n) begin
        request <= 1'b0;
      end
    end
  end

  // capture the access for the core
  always_ff @(posedge hclk) begin
    if (ready_out && address_phase) begin
      access_index <= haddr[11:2];
      access_write <= hwrite;
    end
    if ((bus_state == BUS_WAIT) && !request) begin
      access_write_data <= hwdata;
    end
    if ((bus_state == BUS_WAIT) && request && acknowledge_seen) begin
      hrdata <= access_read_data;
    end
  end

  // show the first error cycle for an access made during reset
  assign ready_out = ((bus_state == BUS_IDLE) || (bus_state == BUS_ERROR_SECOND)) & ~early_access;
  assign hresp = ((bus_state == BUS_ERROR_FIRST) || (bus_state == BUS_ERROR_SECOND) || early_access) & rst_n;

endmodule
