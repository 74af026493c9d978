module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pci_clk,
  input  logic            pci_rst_n,
  output logic            a_bist_en,
  output logic            a_bist_men,
  output logic            a_bist_wen,
  output logic            a_bist_ren,
  output logic [7:0]      a_bist_addr,
  output logic [31:0]     a_bist_din,
  input  logic [8:0][31:0] a_dout,
  output logic            b_bist_en,
  output logic            b_bist_men,
  output logic            b_bist_wen,
  output logic            b_bist_ren,
  output logic [7:0]      b_bist_addr,
  output logic [31:0]     b_bist_din,
  input  logic [6:0][31:0] b_dout,
  output logic            mbist_done,
  output logic [8:0]      mbist_pass
);

  // a ports of all nine macros first, on pclk
  logic       a_done;
  logic [8:0] a_fail;

  mbist_march #(
    .COUNT (9)
  ) u_march_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (1'b1),
    .bist_en   (a_bist_en),
    .bist_men  (a_bist_men),
    .bist_wen  (a_bist_wen),
    .bist_ren  (a_bist_ren),
    .bist_addr (a_bist_addr),
    .bist_din  (a_bist_din),
    .dout      (a_dout),
    .fail      (a_fail),
    .done      (a_done)
  );

  // then the b ports of the seven two-port macros, on pci_clk, because both ports reach the same array
  logic       b_start;
  logic       b_done;
  logic [6:0] b_fail;

  sync_2ff u_b_start_sync (
    .clk   (pci_clk),
    .rst_n (pci_rst_n),
    .d     (a_done),
    .q     (b_start)
  );

  mbist_march #(
    .COUNT (7)
  ) u_march_b (
    .clk       (pci_clk),
    .rst_n     (pci_rst_n),
    .start     (b_start),
    .bist_en   (b_bist_en),
    .bist_men  (b_bist_men),
    .bist_wen  (b_bist_wen),
    .bist_ren  (b_bist_ren),
    .bist_addr (b_bist_addr),
    .bist_din  (b_bist_din),
    .dout      (b_dout),
    .fail      (b_fail),
    .done      (b_done)
  );

  // b results back to pclk
  logic       b_done_core;
  logic [6:0] b_fail_core;

  sync_2ff u_b_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (b_done),
    .q     (b_done_core)
  );

  // each fail flag settles several pci_clk cycles before b_done rises, so it is stable once b_done_core is seen
  sync_2ff #(
    .WIDTH (7)
  ) u_b_fail_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (b_fail),
    .q     (b_fail_core)
  );

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_pass <= '0;
    end else if (a_done && b_done_core && !mbist_done) begin
      mbist_done <= 1'b1;
      mbist_pass <= ~(a_fail | {b_fail_core, 2'b00});
    end
  end

endmodule
