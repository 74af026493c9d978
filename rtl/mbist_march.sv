module mbist_march #(
  parameter int COUNT = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [7:0]             bist_addr,
  output logic [31:0]            bist_din,
  input  logic [COUNT-1:0][31:0] dout,
  output logic [COUNT-1:0]       fail,
  output logic                   done
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;
  logic [1:0] drain_count;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic single;
  logic descending;
  logic read_op;
  logic write_op;
  logic read_value;
  logic write_value;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_op = (element != 3'd0) && !second;
  assign write_op = (element == 3'd0) || second;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          phase <= MARCH;
        end
        MARCH: begin
          if (single || second) begin
            second <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'd255) begin
              if (element == 3'd5) begin
                phase <= DRAIN;
              end else begin
                element <= element + 3'd1;
              end
            end
          end else begin
            second <= 1'b1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            phase <= LEAVE;
          end
        end
        LEAVE: begin
          phase <= FINISHED;
          done <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // the enable changes only in cycles without an access, as the macro requires
  assign bist_en = (phase == ENTER) || (phase == MARCH) || (phase == DRAIN);
  assign bist_men = (phase == MARCH);
  assign bist_wen = (phase == MARCH) && write_op;
  assign bist_ren = (phase == MARCH) && read_op;
  assign bist_addr = descending ? ~index : index;
  assign bist_din = {32{write_value}};

  enable_guard: assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_en) |-> !bist_men && !$past(bist_men));

  // read check pipeline
  logic                   check_issue;
  logic                   check_access;
  logic                   check_compare;
  logic                   expect_access;
  logic                   expect_compare;
  logic [COUNT-1:0][31:0] captured;

  assign check_issue = (phase == MARCH) && read_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access <= 1'b0;
      check_compare <= 1'b0;
      expect_access <= 1'b0;
      expect_compare <= 1'b0;
    end else begin
      check_access <= check_issue;
      check_compare <= check_access;
      expect_access <= read_value;
      expect_compare <= expect_access;
    end
  end

  // read data goes straight into a flop beside each macro
  always_ff @(posedge clk) begin
    captured <= dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        if (check_compare && (captured[i] != {32{expect_compare}})) begin
          fail[i] <= 1'b1;
        end
      end
    end
  end

endmodule
