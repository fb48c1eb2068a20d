// Clock-domain bridge between the ring node and the core for configuration, table access and status.
module nuc_cdc
  import nuc_pkg::*;
(
  input  logic           rst_n_pin,
  input  logic           ring_rst_n_pin,
  input  logic           test_mode,
  input  logic           test_scan_en,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  config_t        ring_config,
  input  logic           ring_commit,
  output logic           ring_transfer_pending,
  input  logic           ring_table_request,
  input  table_request_t ring_table,
  output logic           ring_table_pending,
  output logic           ring_table_done,
  output logic [15:0]    ring_table_rdata,
  output status_t        ring_status,
  output logic           ring_core_in_reset,
  input  logic           clk,
  input  logic           rst_n,
  output config_t        core_config,
  output logic           core_config_valid,
  output logic           core_table_request,
  output table_request_t core_table,
  input  logic           core_table_done,
  input  logic [15:0]    core_table_rdata,
  input  status_t        core_status
);

  // Reset values of the configuration registers, used until the first transfer lands.
  localparam config_t RESET_CONFIG = '{
    update_en: 1'b0,
    motion_bypass: 1'b0,
    update_rate: 6'h08,
    t_ref: 16'h0000,
    edge_threshold: 16'h0100,
    motion_threshold: 16'h0040
  };

  // RING SIDE SIGNALS
  logic           core_running_ring;
  logic           config_pending;
  logic           config_request;
  logic           config_ack_ring;
  logic           config_start;
  config_t        config_hold;
  logic           table_open;
  logic           table_request;
  logic           table_ack_ring;
  table_request_t table_hold;
  logic           response_request_ring;
  logic           response_ack;
  logic           status_request_ring;
  logic           status_ack;
  logic           ring_reset_open;
  logic           response_arrival;
  logic           status_arrival;
  logic           config_hold_clock;
  logic           table_hold_clock;
  logic           response_clock;
  logic           status_clock;

  // CORE SIDE SIGNALS
  logic           ring_running_core;
  logic           ring_in_reset;
  logic           config_request_core;
  logic           config_ack;
  logic           table_request_core;
  logic           table_ack;
  logic           table_capture;
  logic           table_finished;
  logic           answer_owed;
  logic           response_request;
  logic           response_ack_core;
  logic [15:0]    response_hold;
  logic           status_request;
  logic           status_ack_core;
  status_t        status_hold;
  logic           reset_open;
  logic           config_load;
  logic           status_capture;
  logic           config_clock;
  logic           table_clock;
  logic           response_hold_clock;
  logic           status_hold_clock;

  // GATES IN RESET
  // Gates of registers with a reset are also open through it, so that they see clock edges while cleared.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_open <= 1'b1;
    end else begin
      ring_reset_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // RESETS OF THE OTHER DOMAIN
  // Each reset pin is sampled as data in the other domain, so both its edges act synchronously there.
  nuc_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(rst_n_pin),
    .data_out(core_running_ring)
  );

  nuc_sync u_ring_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(ring_rst_n_pin),
    .data_out(ring_running_core)
  );

  assign ring_core_in_reset = ~core_running_ring;
  assign ring_in_reset = ~ring_running_core;

  // REQUEST AND ACKNOWLEDGE SYNCHRONIZERS
  nuc_sync u_config_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(config_request),
    .data_out(config_request_core)
  );

  nuc_sync u_config_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(config_ack),
    .data_out(config_ack_ring)
  );

  nuc_sync u_table_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(table_request),
    .data_out(table_request_core)
  );

  nuc_sync u_table_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(table_ack),
    .data_out(table_ack_ring)
  );

  nuc_sync u_response_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(response_request),
    .data_out(response_request_ring)
  );

  nuc_sync u_response_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(response_ack),
    .data_out(response_ack_core)
  );

  nuc_sync u_status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(status_request),
    .data_out(status_request_ring)
  );

  nuc_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(status_ack),
    .data_out(status_ack_core)
  );

  // CONFIGURATION, RING SIDE
  // Pending comes out of reset set, and stays set while the core is in reset, so a transfer follows either release.
  assign config_start = config_pending & ~config_request & ~config_ack_ring & ~ring_core_in_reset;
  assign ring_transfer_pending = config_pending | config_request | config_ack_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= ring_commit | ring_core_in_reset | (config_pending & ~config_start);
      if (ring_core_in_reset) begin
        config_request <= 1'b0;
      end else if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_ring) begin
        config_request <= 1'b0;
      end
    end
  end

  // Held sets have no reset, so a reset of their own domain never changes them under a capture.
  nuc_clock_gate u_clock_gate_config_hold (
    .clk(ring_clk),
    .enable(config_start),
    .test_enable(test_scan_en),
    .gated_clk(config_hold_clock)
  );

  always_ff @(posedge config_hold_clock) begin
    config_hold <= ring_config;
  end

  // CONFIGURATION, CORE SIDE
  assign config_load = config_request_core & ~config_ack & ~ring_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_core & ~ring_in_reset;
    end
  end

  nuc_clock_gate u_clock_gate_config (
    .clk(clk),
    .enable(config_load | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= RESET_CONFIG;
      core_config_valid <= 1'b0;
    end else if (config_load) begin
      core_config <= config_hold;
      core_config_valid <= 1'b1;
    end
  end

  // TABLE REQUEST, RING SIDE
  // Pending holds until the request handshake is idle again, so the held request never changes under a capture, and
  // through the done pulse, so the node's ready bit rises as pending falls.
  assign ring_table_pending = table_open | table_request | table_ack_ring | ring_table_done;
  assign response_arrival = response_request_ring & ~response_ack & table_open & ~ring_core_in_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_open <= 1'b0;
      table_request <= 1'b0;
      response_ack <= 1'b0;
      ring_table_done <= 1'b0;
    end else begin
      response_ack <= response_request_ring;
      ring_table_done <= 1'b0;
      if (ring_core_in_reset) begin
        table_open <= 1'b0;
        table_request <= 1'b0;
      end else begin
        if (ring_table_request) begin
          table_open <= 1'b1;
          table_request <= 1'b1;
        end else if (table_ack_ring) begin
          table_request <= 1'b0;
        end
        if (response_arrival) begin
          table_open <= 1'b0;
          ring_table_done <= 1'b1;
        end
      end
    end
  end

  nuc_clock_gate u_clock_gate_response (
    .clk(ring_clk),
    .enable(response_arrival | ring_reset_open),
    .test_enable(test_scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_table_rdata <= '0;
    end else if (response_arrival) begin
      ring_table_rdata <= response_hold;
    end
  end

  nuc_clock_gate u_clock_gate_table_hold (
    .clk(ring_clk),
    .enable(ring_table_request),
    .test_enable(test_scan_en),
    .gated_clk(table_hold_clock)
  );

  always_ff @(posedge table_hold_clock) begin
    table_hold <= ring_table;
  end

  // TABLE REQUEST, CORE SIDE
  // A ring reset clears the owed answer, so an operation that started before it finishes unanswered.
  assign table_capture = table_request_core & ~table_ack & ~core_table_request & ~response_request & ~response_ack_core
                       & ~ring_in_reset;
  assign table_finished = core_table_request & core_table_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ack <= 1'b0;
      core_table_request <= 1'b0;
      answer_owed <= 1'b0;
      response_request <= 1'b0;
    end else begin
      if (table_capture) begin
        table_ack <= 1'b1;
        core_table_request <= 1'b1;
      end else begin
        table_ack <= table_ack & table_request_core & ~ring_in_reset;
        if (table_finished) begin
          core_table_request <= 1'b0;
        end
      end

      if (ring_in_reset) begin
        answer_owed <= 1'b0;
      end else if (table_capture) begin
        answer_owed <= 1'b1;
      end else if (table_finished) begin
        answer_owed <= 1'b0;
      end

      if (ring_in_reset) begin
        response_request <= 1'b0;
      end else if (table_finished & answer_owed) begin
        response_request <= 1'b1;
      end else if (response_ack_core) begin
        response_request <= 1'b0;
      end
    end
  end

  nuc_clock_gate u_clock_gate_table (
    .clk(clk),
    .enable(table_capture | reset_open),
    .test_enable(test_scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_table <= '0;
    end else if (table_capture) begin
      core_table <= table_hold;
    end
  end

  nuc_clock_gate u_clock_gate_response_hold (
    .clk(clk),
    .enable(table_finished),
    .test_enable(test_scan_en),
    .gated_clk(response_hold_clock)
  );

  always_ff @(posedge response_hold_clock) begin
    response_hold <= core_table_rdata;
  end

  // STATUS SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      if (ring_in_reset) begin
        status_request <= 1'b0;
      end else if (~status_request & ~status_ack_core) begin
        status_request <= 1'b1;
      end else if (status_request & status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  assign status_capture = ~status_request & ~status_ack_core;

  nuc_clock_gate u_clock_gate_status_hold (
    .clk(clk),
    .enable(status_capture),
    .test_enable(test_scan_en),
    .gated_clk(status_hold_clock)
  );

  always_ff @(posedge status_hold_clock) begin
    status_hold <= core_status;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_ring;
    end
  end

  // The gate also opens for the clear while the core is in reset.
  assign status_arrival = status_request_ring & ~status_ack;

  nuc_clock_gate u_clock_gate_status (
    .clk(ring_clk),
    .enable(status_arrival | ring_core_in_reset | ring_reset_open),
    .test_enable(test_scan_en),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (ring_core_in_reset) begin
      ring_status <= '0;
    end else if (status_arrival) begin
      ring_status <= status_hold;
    end
  end

endmodule
