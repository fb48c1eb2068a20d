// Output stream: packs corrected pixels into beats and holds them in an eight-beat FIFO.
module nuc_output #(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_scan_en,
  input  logic                   frame_start,

  // CORRECTED PIXELS
  input  logic                   corrected_valid,
  input  logic [LANES-1:0][15:0] corrected_pixel,
  output logic [7:0]             corrected_line,
  output logic [7:0]             corrected_column,   // column of lane 0

  // OUTPUT STREAM
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tuser,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,
  output logic                   output_taken
);

  localparam int STORAGE = FIFO_DEPTH - 1;
  localparam int GROUP = 16 * LANES;
  localparam int FIRST = 4 - LANES;
  localparam int PACK_GROUPS = FIRST / LANES;

  logic                   reset_open;
  logic [16*FIRST-1:0]    pack;
  logic [PACK_GROUPS-1:0] pack_load;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_user;
  logic                   push_last;

  logic [65:0]            storage [STORAGE];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             count;
  logic [65:0]            storage_head;
  logic                   head_free;
  logic                   storage_pop;
  logic                   storage_push;
  logic [STORAGE-1:0]     entry_write;
  logic                   head_load;
  logic                   head_clock;

  // GATES IN RESET
  // Every gate below is also open through reset, so that its registers see clock edges while cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // PIXEL POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_line <= '0;
      corrected_column <= '0;
    end else if (frame_start) begin
      corrected_line <= '0;
      corrected_column <= '0;
    end else if (corrected_valid) begin
      corrected_column <= corrected_column + 8'(LANES);
      if (corrected_column == 8'(256 - LANES)) begin
        corrected_line <= corrected_line + 8'd1;
      end
    end
  end

  // PACKING, ONE GATE PER LANE GROUP
  for (genvar group = 0; group < PACK_GROUPS; group++) begin : g_pack
    logic pack_clock;

    assign pack_load[group] = corrected_valid & (corrected_column[1:0] == 2'(group * LANES));

    nuc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(pack_load[group] | reset_open),
      .test_enable(test_scan_en),
      .gated_clk(pack_clock)
    );

    always_ff @(posedge pack_clock or negedge rst_n) begin
      if (!rst_n) begin
        pack[GROUP * group +: GROUP] <= '0;
      end else if (pack_load[group]) begin
        pack[GROUP * group +: GROUP] <= corrected_pixel;
      end
    end
  end

  assign push = corrected_valid & (corrected_column[1:0] == 2'(FIRST));
  assign push_data = {corrected_pixel, pack};
  assign push_user = (corrected_line == 8'd0) & (corrected_column[7:2] == 6'd0);
  assign push_last = corrected_column[7:2] == 6'd63;

  // FIFO
  // The head register drives the port and the storage behind it holds the other beats. A beat goes
  // straight to the head only when the head is empty, so the sink's ready steers no storage write.
  assign output_taken = m_axis_tvalid & m_axis_tready;
  assign head_free = !m_axis_tvalid | m_axis_tready;
  assign storage_pop = head_free & (count != 3'd0);
  assign storage_push = push & (m_axis_tvalid | (count != 3'd0));

  // Seven entries, so the read is a choice over the entries rather than an index past the end.
  always_comb begin
    storage_head = storage[0];
    for (int entry = 1; entry < STORAGE; entry++) begin
      if (read_pointer == 3'(entry)) begin
        storage_head = storage[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (head_free) begin
      m_axis_tvalid <= (count != 3'd0) | (push & !m_axis_tvalid);
    end
  end

  // HEAD REGISTER
  // The gate opens for every cycle that can load the head, so the sink's late ready only steers the
  // multiplexer below and never reaches the gate's latch.
  assign head_load = push | (count != 3'd0) | reset_open;

  nuc_clock_gate u_clock_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (storage_pop) begin
      m_axis_tdata <= storage_head[63:0];
      m_axis_tuser <= storage_head[64];
      m_axis_tlast <= storage_head[65];
    end else if (!m_axis_tvalid && push) begin
      m_axis_tdata <= push_data;
      m_axis_tuser <= push_user;
      m_axis_tlast <= push_last;
    end
  end

  // STORAGE ENTRIES, ONE GATE EACH
  for (genvar entry = 0; entry < STORAGE; entry++) begin : g_entry
    logic entry_clock;

    assign entry_write[entry] = storage_push & (write_pointer == 3'(entry));

    nuc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[entry] | reset_open),
      .test_enable(test_scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        storage[entry] <= '0;
      end else if (entry_write[entry]) begin
        storage[entry] <= {push_last, push_user, push_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (storage_push) begin
        write_pointer <= (write_pointer == 3'(STORAGE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (storage_pop) begin
        read_pointer <= (read_pointer == 3'(STORAGE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (storage_push && !storage_pop) begin
        count <= count + 3'd1;
      end else if (storage_pop && !storage_push) begin
        count <= count - 3'd1;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) storage_push && !storage_pop |-> count < 3'(STORAGE));

endmodule
