// Register map of the register port, on the core side of the crossing.
module dxu_regs (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING FROM THE CFG_CLK SIDE
  input  logic        access_req,
  input  logic        access_we,
  input  logic [5:0]  access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,   // bits 31 to 4 are not implemented
  // verilator lint_on UNUSEDSIGNAL
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // EXCEPTION MASK
  output logic [3:0]  exc_mask,

  // ERROR EVENTS
  input  logic        err_fill_event,
  input  logic        err_data_event,
  input  logic        err_spec_event,
  input  logic        err_divide_event,
  input  logic        err_overflow_event,

  // MEMORY BIST
  output logic        mbist_start,
  input  logic        mbist_pending,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [9:0]  mbist_fail
);

  localparam logic [5:0] ADDR_EXC_MASK   = 6'h00;
  localparam logic [5:0] ADDR_ERR_FIRST  = 6'h01;
  localparam logic [5:0] ADDR_ERR_LAST   = 6'h05;
  localparam logic [5:0] ADDR_MBIST_CTRL = 6'h08;
  localparam logic [5:0] ADDR_MBIST_FAIL = 6'h09;

  logic              request;
  logic              accessing;      // captured fields, access in this cycle
  logic              write;
  logic [5:0]        address;
  logic [3:0]        wdata;
  logic              write_strobe;
  logic [31:0]       read_value;
  logic [4:0]        error_event;    // indexed by address minus one
  logic [4:0][15:0]  error_count;

  // REQUEST SYNCHRONIZER
  dxu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (request)
  );

  // HANDSHAKE
  // The held fields are copied once the synchronized request is seen, so the
  // crossing ends in these flops and the access works on core-domain copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessing <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      accessing <= request && !access_ack && !accessing;
      if (accessing) begin
        access_ack <= 1'b1;
      end else if (!request) begin
        access_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && !access_ack && !accessing) begin
      write <= access_we;
      address <= access_addr;
      wdata <= access_wdata[3:0];
    end
  end

  assign write_strobe = accessing && write;

  // READ DATA
  always_comb begin
    read_value = '0;
    if (address == ADDR_EXC_MASK) begin
      read_value[3:0] = exc_mask;
    end
    if (address >= ADDR_ERR_FIRST && address <= ADDR_ERR_LAST) begin
      read_value[15:0] = error_count[address[2:0] - 3'd1];
    end
    if (address == ADDR_MBIST_CTRL) begin
      read_value[2:0] = {mbist_done, mbist_running, mbist_pending};
    end
    if (address == ADDR_MBIST_FAIL) begin
      read_value[9:0] = mbist_fail;
    end
  end

  // Held until the next access, also through a core reset, so that the
  // cfg_clk side never samples it while it changes.
  always_ff @(posedge clk) begin
    if (accessing) begin
      access_rdata <= write ? '0 : read_value;
    end
  end

  // EXCEPTION MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exc_mask <= 4'hF;
    end else if (write_strobe && address == ADDR_EXC_MASK) begin
      exc_mask <= wdata[3:0];
    end
  end

  // ERROR COUNTERS
  // A clearing write in the cycle of an event leaves the count at 1.
  assign error_event = {err_overflow_event, err_divide_event, err_spec_event, err_data_event, err_fill_event};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!rst_n) begin
        error_count[i] <= '0;
      end else if (write_strobe && address == ADDR_ERR_FIRST + 6'(i)) begin
        error_count[i] <= {15'd0, error_event[i]};
      end else if (error_event[i] && error_count[i] != 16'hFFFF) begin
        error_count[i] <= error_count[i] + 16'd1;
      end
    end
  end

  // MBIST START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_strobe && address == ADDR_MBIST_CTRL && wdata[0];
    end
  end

endmodule
