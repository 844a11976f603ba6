// Configuration registers

module ifu_config_regs
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fabric_rst_n,
  input  logic request,
  input  logic offer,
  input  logic [9:0] access_index,
  input  logic access_write,
  input  logic [31:0] access_write_data,
  output logic acknowledge,
  output logic joined,
  output logic [31:0] access_read_data,

  input  logic [THREADS-1:0] init_busy,
  input  logic accepted,
  input  logic accepted_cached,

  output logic [THREADS-1:0] cfg_enable,
  output logic [THREADS-1:0] thread_cache_enable,
  output logic cfg_invalidate,
  output logic [THREADS-1:0][31:2] cfg_start_pc,
  output logic [5:0] fetch_lead
);

  localparam logic [31:0] ID_VALUE = 32'h4D45_4401;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_INVALIDATE = 10'd2;
  localparam logic [9:0] INDEX_FETCH_LEAD = 10'd3;
  localparam logic [9:0] INDEX_START_PC0 = 10'd4;
  localparam logic [9:0] INDEX_ISSUED = 10'd8;
  localparam logic [9:0] INDEX_HITS = 10'd9;

  logic fabric_alive;
  logic request_seen;
  logic offer_seen;
  logic access;
  logic write_enable;
  logic [15:0] issued_low;
  logic [15:0] issued_high;
  logic issued_carry;
  logic [15:0] hits_low;
  logic [15:0] hits_high;
  logic hits_carry;
  logic [31:0] issued;
  logic [31:0] hits;
  logic [31:0] read_value;
  logic [5:0] lead_value;
  logic control_write;
  logic cfg_cache_enable;
  logic cache_enable_next;
  logic [THREADS-1:0] cache_disable;
  logic [THREADS-1:0] cache_disable_next;

  // bring the fabric side in
  ifu_sync u_fabric_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(fabric_rst_n),
    .sync_out(fabric_alive)
  );

  ifu_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  ifu_sync u_offer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(offer),
    .sync_out(offer_seen)
  );

  // join only after the fabric end offers with no request up
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_alive) begin
      joined <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!joined) begin
      joined <= offer_seen & ~request_seen;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_seen && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  assign access = joined & fabric_alive & request_seen & ~acknowledge;
  assign write_enable = access & access_write;

  // clamp the fetch lead to 1 to 32 lines
  always_comb begin
    lead_value = access_write_data[5:0];
    if (lead_value == 6'd0) begin
      lead_value = 6'd1;
    end else if (lead_value > 6'd32) begin
      lead_value = 6'd32;
    end
  end

  // next values of the cache enable, CONTROL[8], and of the cache disables, CONTROL[15:12]
  assign control_write = write_enable && (access_index == INDEX_CONTROL);
  assign cache_enable_next = control_write ? access_write_data[8] : cfg_cache_enable;
  assign cache_disable_next = control_write ? access_write_data[15:12] : cache_disable;

  // write the registers
  // Each thread's cache enable is a register of its own, loaded from the next
  // values of CONTROL[8] and CONTROL[12+n], so that it changes at the same edge
  // as they do and can stand beside that thread's partition pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_cache_enable <= 1'b0;
      cache_disable <= '0;
      thread_cache_enable <= '0;
      cfg_invalidate <= 1'b0;
      cfg_start_pc <= '0;
      fetch_lead <= 6'd8;
    end else begin
      cfg_invalidate <= write_enable & (access_index == INDEX_INVALIDATE) & access_write_data[0];
      if (control_write) begin
        cfg_enable <= access_write_data[THREADS-1:0];
      end
      cfg_cache_enable <= cache_enable_next;
      cache_disable <= cache_disable_next;
      thread_cache_enable <= {THREADS{cache_enable_next}} & ~cache_disable_next;
      if (write_enable && (access_index == INDEX_FETCH_LEAD)) begin
        fetch_lead <= lead_value;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (write_enable && (access_index == INDEX_START_PC0 + 10'(t))) begin
          cfg_start_pc[t] <= access_write_data[31:2];
        end
      end
    end
  end

  // count accepted packets, a write clears
  // Each counter carries into its upper half one edge late, to keep a 32-bit carry chain out of the cycle.
  // A read adds a carry that is still pending, so it always shows the exact count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_low <= '0;
      issued_high <= '0;
      issued_carry <= 1'b0;
      hits_low <= '0;
      hits_high <= '0;
      hits_carry <= 1'b0;
    end else begin
      if (write_enable && (access_index == INDEX_ISSUED)) begin
        issued_low <= '0;
        issued_high <= '0;
        issued_carry <= 1'b0;
      end else begin
        issued_low <= issued_low + 16'(accepted);
        issued_carry <= accepted & (issued_low == 16'hFFFF);
        issued_high <= issued_high + 16'(issued_carry);
      end
      if (write_enable && (access_index == INDEX_HITS)) begin
        hits_low <= '0;
        hits_high <= '0;
        hits_carry <= 1'b0;
      end else begin
        hits_low <= hits_low + 16'(accepted_cached);
        hits_carry <= accepted_cached & (hits_low == 16'hFFFF);
        hits_high <= hits_high + 16'(hits_carry);
      end
    end
  end

  assign issued = {issued_high + 16'(issued_carry), issued_low};
  assign hits = {hits_high + 16'(hits_carry), hits_low};

  // read the registers
  always_comb begin
    case (access_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONTROL: read_value = {16'd0, cache_disable, 3'd0, cfg_cache_enable, 4'd0, cfg_enable};
      INDEX_INVALIDATE: read_value = {31'd0, init_busy != '0};
      INDEX_FETCH_LEAD: read_value = {26'd0, fetch_lead};
      INDEX_START_PC0: read_value = {cfg_start_pc[0], 2'b00};
      INDEX_START_PC0 + 10'd1: read_value = {cfg_start_pc[1], 2'b00};
      INDEX_START_PC0 + 10'd2: read_value = {cfg_start_pc[2], 2'b00};
      INDEX_START_PC0 + 10'd3: read_value = {cfg_start_pc[3], 2'b00};
      INDEX_ISSUED: read_value = issued;
      INDEX_HITS: read_value = hits;
      default: read_value = '0;
    endcase
  end

  // hold the read data until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      access_read_data <= read_value;
    end
  end

endmodule
