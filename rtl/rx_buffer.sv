module rx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        store_valid,
  input  logic [2:0]  store_word,
  input  logic [31:0] store_data,
  input  logic        store_commit,
  output logic [2:0]  tail_slot,
  output logic        full,

  input  logic        fetch_valid,
  input  logic [2:0]  fetch_word,
  output logic        fetch_ready,
  output logic        fetch_data_valid,
  output logic [2:0]  fetch_data_word,
  output logic [31:0] fetch_data,
  input  logic        release_slot,
  output logic [2:0]  head_slot,
  output logic        empty,

  output logic        rxb_men,
  output logic        rxb_wen,
  output logic        rxb_ren,
  output logic [7:0]  rxb_addr,
  output logic [31:0] rxb_din,
  input  logic [31:0] rxb_dout
);

  logic [3:0] tail;
  logic [3:0] head;
  logic       read_issued;
  logic       read_at_macro;
  logic       read_returned;
  logic [2:0] issued_word;
  logic [2:0] macro_word;
  logic [2:0] returned_word;

  assign tail_slot = tail[2:0];
  assign head_slot = head[2:0];
  assign empty = (tail == head);
  assign full = (tail[2:0] == head[2:0]) && (tail[3] != head[3]);

  // stores win the single port, fetches take the idle cycles
  assign fetch_ready = !store_valid;

  // Every gate is open through reset, because a simulator applies a reset held from time zero only at a clock edge.
  logic reset_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_recent <= 1'b1;
    end else begin
      reset_recent <= 1'b0;
    end
  end

  // The slot ring and the sram port share a gate. Address and data are read only with the enable, so the port is
  // clocked only while it or its request is active.
  logic access_clk;

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (reset_recent || store_commit || release_slot || store_valid || fetch_valid || rxb_men),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  // slot ring
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 4'd0;
      head <= 4'd0;
    end else begin
      if (store_commit) begin
        tail <= tail + 4'd1;
      end
      if (release_slot) begin
        head <= head + 4'd1;
      end
    end
  end

  // sram port, driven from flops
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      rxb_men <= 1'b0;
      rxb_wen <= 1'b0;
      rxb_ren <= 1'b0;
      rxb_addr <= 8'd0;
      rxb_din <= 32'd0;
      read_issued <= 1'b0;
      issued_word <= 3'd0;
    end else begin
      rxb_men <= store_valid || fetch_valid;
      rxb_wen <= store_valid;
      rxb_ren <= !store_valid && fetch_valid;
      rxb_din <= store_data;
      if (store_valid) begin
        rxb_addr <= {2'b00, tail[2:0], store_word};
      end else begin
        rxb_addr <= {2'b00, head[2:0], fetch_word};
      end
      read_issued <= !store_valid && fetch_valid;
      issued_word <= fetch_word;
    end
  end

  // read data straight into a flop
  logic return_clk;

  clock_gate u_return_gate (
    .clk     (clk),
    .en      (reset_recent || read_issued || read_at_macro || read_returned),
    .test_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_macro <= 1'b0;
      macro_word <= 3'd0;
      read_returned <= 1'b0;
      returned_word <= 3'd0;
      fetch_data <= 32'd0;
    end else begin
      read_at_macro <= read_issued;
      macro_word <= issued_word;
      read_returned <= read_at_macro;
      returned_word <= macro_word;
      fetch_data <= rxb_dout;
    end
  end

  assign fetch_data_valid = read_returned;
  assign fetch_data_word = returned_word;

  // credits bound the queue to its eight slots
  assert property (@(posedge clk) !(store_commit && full));
  assert property (@(posedge clk) !(release_slot && empty));

endmodule
