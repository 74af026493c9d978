package tl_pkg;

  // tlp types, with fmt[1] giving data and fmt[0] a four-dword header
  parameter logic [4:0] TYPE_MEM = 5'b00000;
  parameter logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  parameter logic [4:0] TYPE_IO = 5'b00010;
  parameter logic [4:0] TYPE_CFG0 = 5'b00100;
  parameter logic [4:0] TYPE_CFG1 = 5'b00101;
  parameter logic [4:0] TYPE_CPL = 5'b01010;
  parameter logic [4:0] TYPE_CPL_LOCKED = 5'b01011;

  // message routing, placed in the low bits of the type
  parameter logic [2:0] ROUTE_TO_ROOT = 3'b000;
  parameter logic [2:0] ROUTE_LOCAL = 3'b100;
  parameter logic [2:0] ROUTE_GATHERED = 3'b101;

  // message codes
  parameter logic [7:0] MSG_UNLOCK = 8'h00;
  parameter logic [7:0] MSG_PM_ACTIVE_STATE_NAK = 8'h14;
  parameter logic [7:0] MSG_PM_PME = 8'h18;
  parameter logic [7:0] MSG_PME_TURN_OFF = 8'h19;
  parameter logic [7:0] MSG_PME_TO_ACK = 8'h1B;
  parameter logic [7:0] MSG_ASSERT_INTA = 8'h20;
  parameter logic [7:0] MSG_DEASSERT_INTA = 8'h24;
  parameter logic [7:0] MSG_ERR_COR = 8'h30;
  parameter logic [7:0] MSG_ERR_NONFATAL = 8'h31;
  parameter logic [7:0] MSG_ERR_FATAL = 8'h33;
  parameter logic [7:0] MSG_SET_SLOT_POWER_LIMIT = 8'h50;
  parameter logic [7:0] MSG_VENDOR_TYPE1 = 8'h7F;

  // completion status
  parameter logic [2:0] CPL_SC = 3'b000;
  parameter logic [2:0] CPL_UR = 3'b001;
  parameter logic [2:0] CPL_CA = 3'b100;

  // kind of a queued non-posted request
  parameter logic [1:0] NP_FORWARD = 2'd0;
  parameter logic [1:0] NP_CONFIG = 2'd1;
  parameter logic [1:0] NP_UNSUPPORTED = 2'd2;

  // bits of the type information field of a completion header
  parameter int INFO_DATA = 0;
  parameter int INFO_MEM_READ = 1;
  parameter int INFO_LOCKED = 2;

  // link dword order to pci byte lanes and back
  function automatic logic [31:0] byte_swap(input logic [31:0] value);
    byte_swap = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // bytes covered by a memory request, as the byte count of its first completion
  function automatic logic [11:0] request_bytes(input logic [10:0] length, input logic [3:0] first_be,
                                                 input logic [3:0] last_be);
    logic [2:0] first_bytes;
    logic [2:0] last_bytes;
    logic [11:0] total;
    if (length == 11'd1) begin
      casez (first_be)
        4'b1??1: first_bytes = 3'd4;
        4'b01?1: first_bytes = 3'd3;
        4'b1?10: first_bytes = 3'd3;
        4'b0011: first_bytes = 3'd2;
        4'b0110: first_bytes = 3'd2;
        4'b1100: first_bytes = 3'd2;
        default: first_bytes = 3'd1;
      endcase
      total = {9'd0, first_bytes};
    end else begin
      casez (first_be)
        4'b???1: first_bytes = 3'd4;
        4'b??10: first_bytes = 3'd3;
        4'b?100: first_bytes = 3'd2;
        default: first_bytes = 3'd1;
      endcase
      casez (last_be)
        4'b1???: last_bytes = 3'd4;
        4'b01??: last_bytes = 3'd3;
        4'b001?: last_bytes = 3'd2;
        default: last_bytes = 3'd1;
      endcase
      total = {length[9:0] - 10'd2, 2'b00} + {9'd0, first_bytes} + {9'd0, last_bytes};
    end
    // 4096 bytes wrap to zero, as the field defines
    request_bytes = total;
  endfunction

  // offset of the first enabled byte
  function automatic logic [1:0] first_byte_offset(input logic [3:0] first_be);
    casez (first_be)
      4'b???1: first_byte_offset = 2'd0;
      4'b??10: first_byte_offset = 2'd1;
      4'b?100: first_byte_offset = 2'd2;
      4'b1000: first_byte_offset = 2'd3;
      default: first_byte_offset = 2'd0;
    endcase
  endfunction

endpackage
