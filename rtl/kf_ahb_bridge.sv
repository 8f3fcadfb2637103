module kf_ahb_bridge (
  input  logic clk_fabric,
  input  logic rst_fabric_n,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic clk_core,
  input  logic rst_core_n,
  input  logic ports_open,

  output logic reg_valid,
  output logic reg_write,
  output logic [10:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,

  output logic [kf_pkg::PARTITIONS-1:0] cfg_valid,
  output logic [kf_pkg::PARTITIONS-1:0] cfg_write,
  output logic [kf_pkg::PARTITIONS-1:0][kf_pkg::CFG_ADDR_W-1:0] cfg_addr,
  output logic [kf_pkg::PARTITIONS-1:0][31:0] cfg_wdata,
  input  logic [kf_pkg::PARTITIONS-1:0] cfg_ack,
  input  logic [kf_pkg::PARTITIONS-1:0][31:0] cfg_rdata,

  output logic core_idle
);

  import kf_pkg::*;

  localparam logic [2:0] FABRIC_IDLE = 3'd0;
  localparam logic [2:0] FABRIC_WAIT = 3'd1;
  localparam logic [2:0] FABRIC_REQUEST = 3'd2;
  localparam logic [2:0] FABRIC_ERROR_FIRST = 3'd3;
  localparam logic [2:0] FABRIC_ERROR_SECOND = 3'd4;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ISSUE = 2'd1;
  localparam logic [1:0] CORE_WAIT = 2'd2;
  localparam logic [1:0] CORE_ACK = 2'd3;

  // crossing flops, each held stable while the handshake qualifies it
  logic request;
  logic [13:0] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic core_up;
  logic busy;
  logic ack;
  logic answer_error;
  logic [31:0] answer_rdata;

  // fabric side synchronisers; busy and ack reset high, so that nothing starts before a real
  // sample of the core side has come through
  logic core_up_fabric;
  logic open_fabric;
  logic busy_fabric;
  logic ack_fabric;

  kf_sync #(
    .WIDTH(2)
  ) u_sync_status (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d({core_up, ports_open}),
    .q({core_up_fabric, open_fabric})
  );

  kf_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_sync_answer (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d({busy, ack}),
    .q({busy_fabric, ack_fabric})
  );

  // settle time after a fabric reset, covering a request that the reset cut short but that
  // the core side still took
  logic [2:0] settle;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // address phase
  logic [2:0] fabric_state;
  logic [2:0] fabric_next;
  logic address_phase;
  logic [2:0] target;
  logic bad_transfer;
  logic core_open;
  logic pending_top_read;
  logic may_start;
  logic start_request;
  logic [13:0] pending_addr;
  logic pending_write;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready
    && ((fabric_state == FABRIC_IDLE) || (fabric_state == FABRIC_ERROR_SECOND));
  assign target = ahb_haddr[15:13];
  assign pending_top_read = (pending_addr[13:11] == AHB_TARGET_TOP) && !pending_write;
  assign core_open = core_up_fabric && (open_fabric || pending_top_read);
  assign bad_transfer = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || (target > 3'd5)
    || ((target == AHB_TARGET_BROADCAST) && !ahb_hwrite);
  assign may_start = !busy_fabric && !ack_fabric;
  assign start_request = (fabric_state == FABRIC_WAIT) && settle[2] && core_open && may_start;

  // the core's state is judged only once the synchronisers carry real samples
  always_comb begin
    fabric_next = fabric_state;
    case (fabric_state)
      FABRIC_IDLE, FABRIC_ERROR_SECOND: begin
        if (address_phase) begin
          fabric_next = bad_transfer ? FABRIC_ERROR_FIRST : FABRIC_WAIT;
        end else begin
          fabric_next = FABRIC_IDLE;
        end
      end
      FABRIC_WAIT: begin
        if (settle[2] && !core_open) begin
          fabric_next = FABRIC_ERROR_FIRST;
        end else if (settle[2] && may_start) begin
          fabric_next = FABRIC_REQUEST;
        end
      end
      FABRIC_REQUEST: begin
        if (ack_fabric) begin
          fabric_next = answer_error ? FABRIC_ERROR_FIRST : FABRIC_IDLE;
        end else if (!core_up_fabric) begin
          fabric_next = FABRIC_ERROR_FIRST;
        end
      end
      FABRIC_ERROR_FIRST: begin
        fabric_next = FABRIC_ERROR_SECOND;
      end
      default: begin
        fabric_next = FABRIC_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_state <= FABRIC_IDLE;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
      pending_addr <= '0;
      pending_write <= 1'b0;
    end else begin
      fabric_state <= fabric_next;
      ahb_hresp <= (fabric_next == FABRIC_ERROR_FIRST) || (fabric_next == FABRIC_ERROR_SECOND);
      if (address_phase) begin
        pending_addr <= ahb_haddr[15:2];
        pending_write <= ahb_hwrite;
      end
      if (start_request) begin
        request <= 1'b1;
      end else if (fabric_state == FABRIC_REQUEST && fabric_next != FABRIC_REQUEST) begin
        request <= 1'b0;
      end
      if ((fabric_state == FABRIC_REQUEST) && ack_fabric) begin
        ahb_hrdata <= answer_rdata;
      end
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= (fabric_next == FABRIC_IDLE) || (fabric_next == FABRIC_ERROR_SECOND);
    end
  end

  // Not reset: a fabric reset in the middle of an access must leave the core side the
  // address and data it was given, and these are loaded only when a request starts.
  always_ff @(posedge clk_fabric) begin
    if (start_request) begin
      request_addr <= pending_addr;
      request_write <= pending_write;
      request_wdata <= ahb_hwdata;
    end
  end

  // core side: the synchroniser and its reference reset high, so a request already high
  // when the core leaves reset is never taken for a new one
  logic request_core;
  logic request_seen;
  logic request_edge;

  kf_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_core;
    end
  end

  assign request_edge = request_core && !request_seen;

  // the top registers stay readable while the ports are closed for memory BIST
  logic request_top_read;

  assign request_top_read = (request_addr[13:11] == AHB_TARGET_TOP) && !request_write;

  // core up, held low for two cycles past the reset so that the fabric side always sees it
  logic [1:0] core_age;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_age <= 2'b00;
      core_up <= 1'b0;
    end else begin
      core_age <= {core_age[0], 1'b1};
      core_up <= core_age[1];
    end
  end

  // core side access
  logic [1:0] core_state;
  logic [2:0] command_target;
  logic [10:0] command_offset;
  logic command_write;
  logic [31:0] command_wdata;
  logic [PARTITIONS-1:0] command_mask;
  logic [PARTITIONS-1:0] pending;
  logic [PARTITIONS-1:0] pending_next;
  logic top_pending;
  logic [PARTITIONS-1:0] ack_in;
  logic [31:0] rdata_in;

  always_comb begin
    command_mask = '0;
    if (command_target == AHB_TARGET_BROADCAST) begin
      command_mask = '1;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (command_target == AHB_TARGET_PART0 + 3'(partition)) begin
        command_mask[partition] = 1'b1;
      end
    end
  end

  // Read data returns on a chain from the east, ORed and registered beside each partition's
  // pins, so that only 32 wires cross each gap. Every acknowledge travels in the chain with
  // its data, which makes partition p answer p + 1 cycles after its acknowledge.
  logic [PARTITIONS-1:0][PARTITIONS-1:0] return_ack;
  logic [PARTITIONS-1:0][31:0] return_rdata;

  assign ack_in = return_ack[0];
  assign rdata_in = return_rdata[0];

  assign pending_next = pending & ~ack_in;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      busy <= 1'b0;
      ack <= 1'b0;
      pending <= '0;
      top_pending <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_edge) begin
            busy <= 1'b1;
            if (ports_open || request_top_read) begin
              core_state <= CORE_ISSUE;
            end else begin
              ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ISSUE: begin
          pending <= command_mask;
          top_pending <= command_target == AHB_TARGET_TOP;
          core_state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          pending <= pending_next;
          if (reg_ack) begin
            top_pending <= 1'b0;
          end
          if ((pending_next == '0) && (!top_pending || reg_ack)) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            ack <= 1'b0;
            busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // not reset: the fabric side can still see the acknowledge high for two cycles after a core
  // reset has cleared it, and then takes this answer, which must be the one the core gave
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) && request_edge) begin
      answer_rdata <= '0;
      answer_error <= !(ports_open || request_top_read);
    end else if (core_state == CORE_WAIT) begin
      answer_rdata <= answer_rdata | rdata_in | reg_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) && request_edge) begin
      command_target <= request_addr[13:11];
      command_offset <= request_addr[10:0];
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  // top registers
  assign reg_valid = core_state == CORE_ISSUE && command_target == AHB_TARGET_TOP;
  assign reg_write = command_write;
  assign reg_addr = command_offset;
  assign reg_wdata = command_wdata;

  // partition requests, registered beside each partition
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        cfg_valid[partition] <= 1'b0;
        cfg_write[partition] <= 1'b0;
        cfg_addr[partition] <= '0;
        cfg_wdata[partition] <= '0;
      end else begin
        cfg_valid[partition] <= (core_state == CORE_ISSUE) && command_mask[partition];
        if ((core_state == CORE_ISSUE) && command_mask[partition]) begin
          cfg_write[partition] <= command_write;
          cfg_addr[partition] <= {1'b0, command_offset};
          cfg_wdata[partition] <= command_wdata;
        end
      end
    end

    // read return stage
    logic [PARTITIONS-1:0] east_ack;
    logic [31:0] east_rdata;

    if (partition == PARTITIONS - 1) begin : g_last
      assign east_ack = '0;
      assign east_rdata = '0;
    end else begin : g_chain
      assign east_ack = return_ack[partition + 1];
      assign east_rdata = return_rdata[partition + 1];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        return_ack[partition] <= '0;
        return_rdata[partition] <= '0;
      end else begin
        return_ack[partition] <= east_ack;
        return_ack[partition][partition] <= cfg_ack[partition];
        return_rdata[partition] <= east_rdata | cfg_rdata[partition];
      end
    end
  end

  assign core_idle = core_state == CORE_IDLE;

endmodule
