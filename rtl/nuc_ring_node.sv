// Ring node that forwards the 8-bit register ring and serves the engine's registers.
module nuc_ring_node
  import nuc_pkg::*;
#(
  parameter logic [6:0] NODE_ID = 7'h21,
  parameter bit         PART_REGISTER = 1'b0
) (
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           test_scan_en,
  input  logic [7:0]     ring_in_data,
  input  logic           ring_in_valid,
  output logic [7:0]     ring_out_data,
  output logic           ring_out_valid,
  output config_t        staged_config,
  output logic           commit,
  output logic           table_request,
  output table_request_t table_request_data,
  input  logic           table_pending,
  input  logic           table_done,
  input  logic [15:0]    table_rdata,
  input  logic           transfer_pending,
  input  status_t        core_status,
  input  logic           core_in_reset
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_VERSION = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_UPDATE_RATE = 8'h03;
  localparam logic [7:0] ADDRESS_T_REF_L = 8'h04;
  localparam logic [7:0] ADDRESS_T_REF_H = 8'h05;
  localparam logic [7:0] ADDRESS_EDGE_THRESHOLD_L = 8'h06;
  localparam logic [7:0] ADDRESS_EDGE_THRESHOLD_H = 8'h07;
  localparam logic [7:0] ADDRESS_MOTION_THRESHOLD_L = 8'h08;
  localparam logic [7:0] ADDRESS_MOTION_THRESHOLD_H = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_ADDR_L = 8'h0A;
  localparam logic [7:0] ADDRESS_TABLE_ADDR_H = 8'h0B;
  localparam logic [7:0] ADDRESS_TABLE_DATA_L = 8'h0C;
  localparam logic [7:0] ADDRESS_TABLE_DATA_H = 8'h0D;
  localparam logic [7:0] ADDRESS_TABLE_CMD = 8'h0E;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0F;
  localparam logic [7:0] ADDRESS_BIST_FAIL_L = 8'h10;
  localparam logic [7:0] ADDRESS_BIST_FAIL_H = 8'h11;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h12;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_PART = 8'h14;

  localparam logic [7:0] BLOCK_ID = 8'h4E;
  localparam logic [7:0] MAP_VERSION = 8'h02;
  localparam logic [7:0] PART_NUMBER = 8'h01;
  localparam logic [7:0] LAST_LINE = 8'd191;

  // REGISTERS WRITTEN BY ADDRESS
  localparam int REGISTERS = 10;
  localparam logic [REGISTERS-1:0][7:0] REGISTER_ADDRESS = {
    ADDRESS_TABLE_DATA_L,
    ADDRESS_TABLE_ADDR_L,
    ADDRESS_MOTION_THRESHOLD_H,
    ADDRESS_MOTION_THRESHOLD_L,
    ADDRESS_EDGE_THRESHOLD_H,
    ADDRESS_EDGE_THRESHOLD_L,
    ADDRESS_T_REF_H,
    ADDRESS_T_REF_L,
    ADDRESS_UPDATE_RATE,
    ADDRESS_CONTROL
  };

  // STATUS CODES
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h05;

  // PACKET STATE
  logic [1:0] byte_count;
  logic       packet_write;
  logic       packet_own;
  logic [7:0] packet_address;
  logic [7:0] packet_data;
  logic [7:0] read_status;

  // REGISTERS
  logic        update_en;
  logic        motion_bypass;
  logic [5:0]  update_rate;
  logic [7:0]  t_ref_low;
  logic [15:0] t_ref;
  logic [7:0]  edge_threshold_low;
  logic [15:0] edge_threshold;
  logic [7:0]  motion_threshold_low;
  logic [15:0] motion_threshold;
  logic [7:0]  table_column;
  logic [7:0]  table_line;
  logic [7:0]  table_data_low;
  logic [7:0]  table_data_high;
  logic [15:0] prefetch;
  logic        prefetch_ready;

  logic [7:0] read_value;
  logic       read_mapped;
  logic       read_not_ready;
  logic [7:0] status_register;
  logic       write_slot;
  logic       write_valid;
  logic       core_busy;
  logic       commit_address;
  logic       table_address;
  logic       table_slot;
  logic       table_start;
  logic       write_mapped;
  logic       bad_line;
  logic [7:0] write_status;

  // CLOCK GATES
  logic                 reset_open;
  logic [REGISTERS-1:0] register_write;
  logic [REGISTERS-1:0] register_clock;
  logic                 table_clock;
  logic                 prefetch_load;
  logic                 prefetch_clock;

  // The low byte of a multi-byte value waits here until its high byte commits the pair.
  assign staged_config.update_en = update_en;
  assign staged_config.motion_bypass = motion_bypass;
  assign staged_config.update_rate = update_rate;
  assign staged_config.t_ref = t_ref;
  assign staged_config.edge_threshold = edge_threshold;
  assign staged_config.motion_threshold = motion_threshold;

  // READ DECODE
  assign status_register = {core_status.err_stray, core_status.err_line, core_status.err_header, core_status.frame_active,
                            transfer_pending, prefetch_ready, table_pending, core_in_reset};

  always_comb begin
    read_value = 8'h00;
    read_mapped = 1'b1;
    read_not_ready = 1'b0;
    case (packet_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_VERSION: read_value = MAP_VERSION;
      ADDRESS_CONTROL: read_value = {6'b0, motion_bypass, update_en};
      ADDRESS_UPDATE_RATE: read_value = {2'b0, update_rate};
      ADDRESS_T_REF_L: read_value = t_ref_low;
      ADDRESS_T_REF_H: read_value = t_ref[15:8];
      ADDRESS_EDGE_THRESHOLD_L: read_value = edge_threshold_low;
      ADDRESS_EDGE_THRESHOLD_H: read_value = edge_threshold[15:8];
      ADDRESS_MOTION_THRESHOLD_L: read_value = motion_threshold_low;
      ADDRESS_MOTION_THRESHOLD_H: read_value = motion_threshold[15:8];
      ADDRESS_TABLE_ADDR_L: read_value = table_column;
      ADDRESS_TABLE_ADDR_H: read_value = table_line;
      ADDRESS_TABLE_DATA_L: begin
        read_value = prefetch_ready ? prefetch[7:0] : 8'h00;
        read_not_ready = ~prefetch_ready;
      end
      ADDRESS_TABLE_DATA_H: begin
        read_value = prefetch_ready ? prefetch[15:8] : 8'h00;
        read_not_ready = ~prefetch_ready;
      end
      ADDRESS_TABLE_CMD: read_value = {6'b0, prefetch_ready, table_pending};
      ADDRESS_STATUS: read_value = status_register;
      ADDRESS_BIST_FAIL_L: read_value = core_status.bist_fail_bits[7:0];
      ADDRESS_BIST_FAIL_H: read_value = core_status.bist_fail_bits[15:8];
      ADDRESS_BIST_STATUS: read_value = {6'b0, core_status.bist_fail, core_status.bist_done};
      ADDRESS_FRAME_COUNT: read_value = core_status.frame_count;
      default: read_mapped = 1'b0;
    endcase
    // Without the register the address stays unmapped, as in release 1.4. The test stands apart from the case, so
    // that synthesis builds nuc's decode exactly as before.
    if (PART_REGISTER && packet_address == ADDRESS_PART) begin
      read_value = PART_NUMBER;
      read_mapped = 1'b1;
    end
  end

  // WRITE DECODE
  // A write acts on the status byte, so a packet cut short changes nothing.
  assign write_slot = (byte_count == 2'd3) & packet_own & packet_write;
  assign write_valid = ring_in_valid & write_slot;
  assign core_busy = core_in_reset | core_status.bist_active;

  assign commit_address = (packet_address == ADDRESS_CONTROL) | (packet_address == ADDRESS_UPDATE_RATE)
                        | (packet_address == ADDRESS_T_REF_H) | (packet_address == ADDRESS_EDGE_THRESHOLD_H)
                        | (packet_address == ADDRESS_MOTION_THRESHOLD_H);
  assign table_address = (packet_address == ADDRESS_TABLE_ADDR_H) | (packet_address == ADDRESS_TABLE_DATA_H)
                       | ((packet_address == ADDRESS_TABLE_CMD) & packet_data[0]);
  assign write_mapped = commit_address | table_address
                      | (packet_address == ADDRESS_T_REF_L) | (packet_address == ADDRESS_EDGE_THRESHOLD_L)
                      | (packet_address == ADDRESS_MOTION_THRESHOLD_L) | (packet_address == ADDRESS_TABLE_ADDR_L)
                      | (packet_address == ADDRESS_TABLE_DATA_L) | (packet_address == ADDRESS_TABLE_CMD);
  assign bad_line = (packet_address == ADDRESS_TABLE_ADDR_H) & (packet_data > LAST_LINE);

  always_comb begin
    if (!write_mapped | bad_line) begin
      write_status = STATUS_BAD_ADDRESS;
    end else if ((commit_address | table_address) & core_busy) begin
      write_status = STATUS_BUSY;
    end else if (table_address & table_pending) begin
      write_status = STATUS_REFUSED;
    end else begin
      write_status = STATUS_OK;
    end
  end

  assign table_slot = write_slot & table_address & (write_status == STATUS_OK);
  assign table_start = ring_in_valid & table_slot;

  // PACKET AND FORWARDING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= '0;
      packet_write <= 1'b0;
      packet_own <= 1'b0;
      packet_address <= '0;
      packet_data <= '0;
      read_status <= '0;
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data;
      if (!ring_in_valid) begin
        byte_count <= '0;
      end else begin
        byte_count <= byte_count + 2'd1;
        case (byte_count)
          2'd0: begin
            packet_write <= ring_in_data[7];
            packet_own <= (ring_in_data[6:0] == NODE_ID);
          end
          2'd1: begin
            packet_address <= ring_in_data;
          end
          2'd2: begin
            packet_data <= ring_in_data;
            if (read_not_ready) begin
              read_status <= STATUS_NOT_READY;
            end else if (read_mapped) begin
              read_status <= STATUS_OK;
            end else begin
              read_status <= STATUS_BAD_ADDRESS;
            end
            if (packet_own & !packet_write) begin
              ring_out_data <= read_value;
            end
          end
          2'd3: begin
            if (packet_own & packet_write) begin
              ring_out_data <= write_status;
            end else if (packet_own) begin
              ring_out_data <= read_status;
            end
          end
        endcase
      end
    end
  end

  // GATES IN RESET
  // Every gate below is also open through reset, so that its registers see clock edges while cleared.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // REGISTER GATES
  // Gate enables are decoded from registers alone. The ring's valid input only steers the multiplexers
  // behind the gates, so no port reaches a gate's latch.
  for (genvar index = 0; index < REGISTERS; index++) begin : g_register_gate
    assign register_write[index] = write_slot & (packet_address == REGISTER_ADDRESS[index]);

    nuc_clock_gate u_clock_gate (
      .clk(ring_clk),
      .enable(register_write[index] | reset_open),
      .test_enable(test_scan_en),
      .gated_clk(register_clock[index])
    );
  end

  // CONFIGURATION REGISTERS
  // Commits are staged even while the core is busy, and the transfer follows once it can.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= write_valid & commit_address;
    end
  end

  always_ff @(posedge register_clock[0] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_en <= 1'b0;
      motion_bypass <= 1'b0;
    end else if (ring_in_valid & register_write[0]) begin
      update_en <= packet_data[0];
      motion_bypass <= packet_data[1];
    end
  end

  always_ff @(posedge register_clock[1] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_rate <= 6'h08;
    end else if (ring_in_valid & register_write[1]) begin
      update_rate <= packet_data[5:0];
    end
  end

  always_ff @(posedge register_clock[2] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      t_ref_low <= 8'h00;
    end else if (ring_in_valid & register_write[2]) begin
      t_ref_low <= packet_data;
    end
  end

  always_ff @(posedge register_clock[3] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      t_ref <= 16'h0000;
    end else if (ring_in_valid & register_write[3]) begin
      t_ref <= {packet_data, t_ref_low};
    end
  end

  always_ff @(posedge register_clock[4] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      edge_threshold_low <= 8'h00;
    end else if (ring_in_valid & register_write[4]) begin
      edge_threshold_low <= packet_data;
    end
  end

  always_ff @(posedge register_clock[5] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      edge_threshold <= 16'h0100;
    end else if (ring_in_valid & register_write[5]) begin
      edge_threshold <= {packet_data, edge_threshold_low};
    end
  end

  always_ff @(posedge register_clock[6] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      motion_threshold_low <= 8'h40;
    end else if (ring_in_valid & register_write[6]) begin
      motion_threshold_low <= packet_data;
    end
  end

  always_ff @(posedge register_clock[7] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      motion_threshold <= 16'h0040;
    end else if (ring_in_valid & register_write[7]) begin
      motion_threshold <= {packet_data, motion_threshold_low};
    end
  end

  // TABLE ACCESS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      prefetch_ready <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= table_start;
      if (table_start) begin
        prefetch_ready <= 1'b0;
      end else if (prefetch_load) begin
        prefetch_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge register_clock[8] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_column <= '0;
    end else if (ring_in_valid & register_write[8]) begin
      table_column <= packet_data;
    end
  end

  always_ff @(posedge register_clock[9] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_data_low <= '0;
    end else if (ring_in_valid & register_write[9]) begin
      table_data_low <= packet_data;
    end
  end

  nuc_clock_gate u_clock_gate_table (
    .clk(ring_clk),
    .enable(table_slot | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_line <= '0;
      table_data_high <= '0;
      table_request_data <= '0;
    end else if (table_start) begin
      case (packet_address)
        ADDRESS_TABLE_ADDR_H: begin
          table_line <= packet_data;
          table_request_data.op <= TABLE_READ;
          table_request_data.line <= packet_data;
          table_request_data.column <= table_column;
          table_request_data.data <= {table_data_high, table_data_low};
        end
        ADDRESS_TABLE_DATA_H: begin
          table_data_high <= packet_data;
          table_request_data.op <= TABLE_WRITE;
          table_request_data.line <= table_line;
          table_request_data.column <= table_column;
          table_request_data.data <= {packet_data, table_data_low};
        end
        default: begin
          table_request_data.op <= TABLE_FILL;
          table_request_data.line <= table_line;
          table_request_data.column <= table_column;
          table_request_data.data <= {table_data_high, table_data_low};
        end
      endcase
    end
  end

  // PREFETCH
  assign prefetch_load = table_done & (table_request_data.op != TABLE_FILL);

  nuc_clock_gate u_clock_gate_prefetch (
    .clk(ring_clk),
    .enable(prefetch_load | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(prefetch_clock)
  );

  always_ff @(posedge prefetch_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      prefetch <= '0;
    end else if (prefetch_load & !table_start) begin
      if (table_request_data.op == TABLE_READ) begin
        prefetch <= table_rdata;
      end else begin
        prefetch <= table_request_data.data;
      end
    end
  end

endmodule
