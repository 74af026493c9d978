module pci_post_writer (
  input  logic        pci_clk,
  output logic        branch_en,
  input  logic        pci_rst_n,
  input  logic        scan_en,

  input  logic        transfer,
  input  logic        burst_first,
  input  logic        burst_active,
  input  logic [31:2] dw_addr,
  input  logic [3:0]  bus_cbe_n,
  input  logic [31:0] bus_ad_q,
  input  logic [3:0]  bus_cbe_n_q,
  output logic        queue_room,
  output logic        entry_room,
  output logic        entry_available,
  output logic        writes_pending,

  output logic        wr_start,
  output logic [31:2] wr_addr,
  output logic [3:0]  wr_first_be,
  output logic [3:0]  wr_last_be,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_commit,
  output logic        wr_drop,
  input  logic        wr_ready,
  input  logic        wr_open,
  input  logic [3:0]  wr_count,
  input  logic [3:0]  rd_count_w
);

  localparam int DEPTH = 4;
  localparam logic [4:0] ENTRIES = 5'd8;

  // entry boundaries, decided as each data phase completes
  // A data phase joins the open entry only if the memory write request stays legal: the entry's first word may have
  // its low bytes off, every middle word has all bytes on, and the last word may have its high bytes off.
  logic [3:0] be_now;
  logic [3:0] prev_be;
  logic entry_single;
  logic first_fits;
  logic middle_fits;
  logic last_fits;
  logic new_entry_now;

  assign be_now = ~bus_cbe_n;
  assign first_fits = prev_be == 4'b1111 || prev_be == 4'b1110 || prev_be == 4'b1100 || prev_be == 4'b1000;
  assign middle_fits = prev_be == 4'b1111;
  assign last_fits = be_now == 4'b1111 || be_now == 4'b0111 || be_now == 4'b0011 || be_now == 4'b0001;
  assign new_entry_now = burst_first
                         || dw_addr[7:2] == 6'd0
                         || !last_fits
                         || !(entry_single ? first_fits : middle_fits);

  logic push_q;
  logic new_entry_q;

  // writer clock
  // The buffer closing (wr_open low) clears the queue and the entry count, and a commit shows up as a change of
  // wr_count after the entry has closed.
  logic [2:0] queue_count;
  logic head_valid;
  logic entry_open;
  logic [3:0] count_last;
  logic writer_en;
  logic writer_clk;

  assign writer_en = burst_active
                     || push_q
                     || head_valid
                     || entry_open
                     || !wr_open
                     || wr_count != count_last;

  clock_gate u_writer_gate (
    .clk     (pci_clk),
    .en      (writer_en),
    .test_en (scan_en),
    .gclk    (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      prev_be <= '0;
      entry_single <= 1'b0;
      push_q <= 1'b0;
      new_entry_q <= 1'b0;
    end else begin
      if (transfer) begin
        prev_be <= be_now;
        entry_single <= new_entry_now;
        new_entry_q <= new_entry_now;
      end
      push_q <= transfer && wr_open;
    end
  end

  // data phase queue
  logic [31:0] queue_data [DEPTH];
  logic [3:0] queue_be [DEPTH];
  logic [DEPTH-1:0] queue_new;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic head_new;
  logic pop;

  assign head_valid = queue_count != 3'd0;
  assign head_new = queue_new[queue_read];

  logic [DEPTH-1:0] slot_en;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_write;
    logic slot_clk;
    logic [31:0] data;
    logic [3:0] be;

    assign slot_write = push_q && queue_write == 2'(i);

    assign slot_en[i] = slot_write;

    clock_gate u_slot_gate (
      .clk     (pci_clk),
      .en      (slot_en[i]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= bus_ad_q;
      be <= ~bus_cbe_n_q;
    end

    assign queue_data[i] = data;
    assign queue_be[i] = be;
  end

  always_ff @(posedge writer_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      queue_new <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (!wr_open) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push_q) begin
        queue_new[queue_write] <= new_entry_q;
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 3'(push_q) - 3'(pop);
    end
  end

  // buffer write port
  // A new entry costs one cycle for the commit of the open one, then starts and takes its first word together.
  logic entry_has_word;
  logic entry_multi;
  logic [3:0] last_be;
  logic [31:2] write_addr;

  // An open entry with no word left to take is committed once the burst has ended, or while a new burst has queued
  // nothing, since that burst's first data phase waits for the commit and then starts an entry of its own.
  assign wr_commit = wr_open && entry_open && (head_valid ? head_new : !push_q && (!burst_active || burst_first));
  assign wr_start = wr_open && head_valid && head_new && !entry_open;
  assign wr_valid = wr_open && head_valid && !(head_new && entry_open);
  assign wr_drop = !wr_open && entry_open;
  assign pop = wr_valid;
  assign wr_addr = write_addr;
  assign wr_first_be = queue_be[queue_read];
  assign wr_data = queue_data[queue_read];

  // The last byte enables are known only when the entry ends, and a single word entry carries none.
  assign wr_last_be = entry_multi ? last_be : 4'b0000;

  always_ff @(posedge writer_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      entry_open <= 1'b0;
      entry_has_word <= 1'b0;
      entry_multi <= 1'b0;
      last_be <= '0;
      write_addr <= '0;
    end else begin
      if (wr_commit || wr_drop) begin
        entry_open <= 1'b0;
      end else if (wr_start) begin
        entry_open <= 1'b1;
      end
      if (wr_valid) begin
        entry_has_word <= 1'b1;
        entry_multi <= !wr_start && entry_has_word;
        last_be <= queue_be[queue_read];
        write_addr <= write_addr + 1'b1;
      end else if (wr_commit || wr_drop) begin
        entry_has_word <= 1'b0;
        entry_multi <= 1'b0;
      end
      if (transfer && burst_first) begin
        write_addr <= dw_addr;
      end
    end
  end

  // entry accounting
  // Entries are counted from the moment a data phase needs one until the buffer's commit count shows it, so every
  // data phase in flight is sure of a place even if each one needs an entry of its own.
  logic [3:0] pending;
  logic [3:0] used;
  logic [4:0] free;
  logic [2:0] queue_after;

  assign used = wr_count - rd_count_w;
  assign free = ENTRIES - {1'b0, used} - {1'b0, pending};
  assign queue_after = queue_count + 3'(push_q) + 3'(transfer);

  always_ff @(posedge writer_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      pending <= '0;
      count_last <= '0;
    end else begin
      count_last <= wr_count;
      if (!wr_open) begin
        pending <= '0;
      end else begin
        pending <= pending + 4'(transfer && new_entry_now) - (wr_count - count_last);
      end
    end
  end

  assign queue_room = queue_after < 3'(DEPTH);
  assign entry_room = free > 5'(transfer && new_entry_now);
  assign entry_available = wr_open && wr_ready && free != 5'd0;
  assign writes_pending = pending != 4'd0;

  // branch enable
  assign branch_en = writer_en
                     || (|slot_en);

endmodule
