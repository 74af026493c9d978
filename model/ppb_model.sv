package ppb_model;

  import pci_bench_pkg::*;
  import lp_pkg::*;

  typedef struct {
    logic [31:0] base;
    logic [31:0] limit;
  } range_t;

  class bridge_model;

    // configuration as written by the host
    logic [7:0] secondary_bus;
    logic [7:0] subordinate_bus;
    logic [31:0] memory_base;
    logic [31:0] memory_limit;
    logic [31:0] prefetch_base;
    logic [31:0] prefetch_limit;
    logic [31:0] io_base;
    logic [31:0] io_limit;
    logic io_enable;
    logic memory_enable;
    logic master_enable;

    // what the secondary bus holds
    range_t targets[$];
    range_t unknown[$];

    // expected contents, one word per address
    logic [31:0] pci_words[logic [29:0]];
    logic [31:0] host_words[logic [29:0]];

    int checks;

    // ordering is judged only on traffic after the last reset
    realtime order_from;

    function new();
      secondary_bus = 8'd0;
      subordinate_bus = 8'd0;
      memory_base = 32'hffff_ffff;
      memory_limit = 32'h0;
      prefetch_base = 32'hffff_ffff;
      prefetch_limit = 32'h0;
      io_base = 32'hffff_ffff;
      io_limit = 32'h0;
      io_enable = 1'b0;
      memory_enable = 1'b0;
      master_enable = 1'b0;
      checks = 0;
      order_from = 0;
    endfunction

    // window registers hold address bits 31:20 and 15:12, with the low bits implied
    function void set_memory_window(input logic [11:0] base, input logic [11:0] limit);
      memory_base = {base, 20'h0};
      memory_limit = {limit, 20'hfffff};
    endfunction

    function void set_prefetch_window(input logic [11:0] base, input logic [11:0] limit);
      prefetch_base = {base, 20'h0};
      prefetch_limit = {limit, 20'hfffff};
    endfunction

    function void set_io_window(input logic [3:0] base, input logic [3:0] limit);
      io_base = {16'h0, base, 12'h0};
      io_limit = {16'h0, limit, 12'hfff};
    endfunction

    function void add_target(input logic [31:0] base, input logic [31:0] limit);
      targets.push_back('{base, limit});
    endfunction

    // a region whose contents a reset or an abort leaves open
    function void forget(input logic [31:0] base, input logic [31:0] limit);
      unknown.push_back('{base, limit});
    endfunction

    function logic known(input logic [31:0] address);
      foreach (unknown[index]) begin
        if (address >= unknown[index].base && address <= unknown[index].limit) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // routing
    function logic downstream_memory(input logic [31:0] address);
      logic in_memory;
      logic in_prefetch;
      in_memory = address >= memory_base && address <= memory_limit;
      in_prefetch = address >= prefetch_base && address <= prefetch_limit;
      return memory_enable && (in_memory || in_prefetch);
    endfunction

    function logic downstream_io(input logic [31:0] address);
      return io_enable && address >= io_base && address <= io_limit;
    endfunction

    function logic upstream_memory(input logic [31:0] address);
      logic in_memory;
      logic in_prefetch;
      in_memory = address >= memory_base && address <= memory_limit;
      in_prefetch = address >= prefetch_base && address <= prefetch_limit;
      return master_enable && !in_memory && !in_prefetch;
    endfunction

    // a type 1 request for the secondary bus becomes a type 0 cycle, and one beyond the bridge's buses is refused
    function logic [2:0] type1_status(input logic [7:0] bus, input logic device_present);
      if (bus < secondary_bus || bus > subordinate_bus) begin
        return STATUS_UR;
      end
      if (bus == secondary_bus && !device_present) begin
        return STATUS_UR;
      end
      return STATUS_SC;
    endfunction

    function logic target_present(input logic [31:0] address);
      foreach (targets[index]) begin
        if (address >= targets[index].base && address <= targets[index].limit) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // completion status of a downstream memory read
    function logic [2:0] read_status(input logic [31:0] address, input logic aborted);
      if (!downstream_memory(address) || !target_present(address)) begin
        return STATUS_UR;
      end
      if (aborted) begin
        return STATUS_CA;
      end
      return STATUS_SC;
    endfunction

    // posted writes from the host land on the secondary bus
    function void downstream_write(input logic [31:0] address, input logic [31:0] data[$], input logic [3:0] first_be,
                                   input logic [3:0] last_be);
      logic [3:0] enables;
      logic [31:0] word_address;
      if (!downstream_memory(address) || !target_present(address)) begin
        return;
      end
      foreach (data[index]) begin
        enables = index == 0 ? first_be : index == data.size() - 1 ? last_be : 4'hf;
        word_address = address + 32'(4 * index);
        pci_words[word_address[31:2]] = merge_bytes(pci_word(word_address), data[index], enables);
      end
    endfunction

    // a write between two masters of the secondary bus
    function void secondary_write(input logic [31:0] address, input logic [31:0] data[$], input logic [3:0] enables[$]);
      logic [31:0] word_address;
      if (!target_present(address)) begin
        return;
      end
      foreach (data[index]) begin
        word_address = address + 32'(4 * index);
        pci_words[word_address[31:2]] = merge_bytes(pci_word(word_address), data[index], enables[index]);
      end
    endfunction

    function logic [31:0] pci_word(input logic [31:0] address);
      if (pci_words.exists(address[31:2])) begin
        return pci_words[address[31:2]];
      end
      return fill_pattern({address[31:2], 2'b00});
    endfunction

    // host memory holds only what the bench put there and what the bridge wrote
    function void host_preset(input logic [31:0] address, input logic [31:0] data);
      host_words[address[31:2]] = data;
    endfunction

    function void upstream_write(input logic [31:0] address, input logic [31:0] data[$], input logic [3:0] enables[$]);
      logic [31:0] word_address;
      if (!upstream_memory(address)) begin
        return;
      end
      foreach (data[index]) begin
        word_address = address + 32'(4 * index);
        host_words[word_address[31:2]] = merge_bytes(host_word(word_address), data[index], enables[index]);
      end
    endfunction

    function logic [31:0] host_word(input logic [31:0] address);
      if (host_words.exists(address[31:2])) begin
        return host_words[address[31:2]];
      end
      return 32'h0;
    endfunction

    function void compare(input string what, input logic [31:0] address, input logic [31:0] actual,
                          input logic [31:0] expected);
      checks++;
      if (actual !== expected) begin
        bench_error($sformatf("%s at %h: read %h, expected %h", what, address, actual, expected));
      end
    endfunction

    function void compare_read(input string what, input logic [31:0] address, input logic [31:0] data[$],
                               input logic host);
      logic [31:0] word_address;
      foreach (data[index]) begin
        word_address = address + 32'(4 * index);
        if (known(word_address)) begin
          compare(what, word_address, data[index], host ? host_word(word_address) : pci_word(word_address));
        end
      end
    endfunction

    // A read completion must reach a PCI master only after every posted write that the host sent ahead of it has
    // finished on the secondary bus.
    function void check_downstream_order(input tlp_record sent[$], input tlp_record received[$],
                                         input transaction_t bus[$]);
      foreach (bus[index]) begin
        if (bus[index].bridge_target && !is_write(bus[index].command) && bus[index].phases > 0 &&
            bus[index].start_time > order_from) begin
          check_delivery(bus[index], sent, received, bus);
        end
      end
    endfunction

    function void check_delivery(input transaction_t delivery, input tlp_record sent[$], input tlp_record received[$],
                                 input transaction_t bus[$]);
      tlp_record piece;

      // the newest request whose completion had brought the data by then
      piece = null;
      for (int index = received.size() - 1; index >= 0 && piece == null; index--) begin
        if (received[index].kind == "MRd" && received[index].arrival < delivery.start_time &&
            delivery.address >= {received[index].address[31:2], 2'b00} &&
            delivery.address < {received[index].address[31:2], 2'b00} + 32'(4 * received[index].length_dw)) begin
          piece = covering_piece(sent, received[index], delivery.address);
          if (piece != null && piece.arrival > delivery.start_time) begin
            piece = null;
          end
        end
      end
      if (piece == null) begin
        bench_error($sformatf("read data at %h delivered at %0t before any completion carrying it arrived",
                              delivery.address, delivery.start_time));
        return;
      end

      foreach (sent[index]) begin
        if (sent[index].kind == "MWr" && sent[index].arrival < piece.arrival && sent[index].arrival > order_from &&
            downstream_memory(sent[index].address) && target_present(sent[index].address)) begin
          checks++;
          if (!written_before(sent[index], bus, delivery.start_time)) begin
            bench_error($sformatf("read data at %h passed the posted write to %h", delivery.address,
                                  sent[index].address));
          end
        end
      end
    endfunction

    // the newest memory read that covers an address and left before a time
    function tlp_record covering_request(input tlp_record log[$], input logic [31:0] address, input realtime limit);
      tlp_record request;
      request = null;
      foreach (log[index]) begin
        if (log[index].kind == "MRd" && log[index].arrival < limit && address >= {log[index].address[31:2], 2'b00} &&
            address < {log[index].address[31:2], 2'b00} + 32'(4 * log[index].length_dw)) begin
          request = log[index];
        end
      end
      return request;
    endfunction

    // the completion piece of a request that carries an address, placed by its remaining byte count
    function tlp_record covering_piece(input tlp_record log[$], input tlp_record request, input logic [31:0] address);
      logic [31:0] first_byte;
      logic [31:0] piece_start;
      int total;
      int remaining;
      first_byte = {request.address[31:2], first_byte_offset(request.first_be)};
      total = read_byte_count(request.length_dw, request.first_be, request.last_be);
      foreach (log[index]) begin
        if (log[index].kind == "CplD" && log[index].tag == request.tag && log[index].arrival > request.arrival) begin
          remaining = log[index].byte_count == 12'd0 ? 4096 : int'(log[index].byte_count);
          piece_start = first_byte + 32'(total - remaining);
          if (address >= {piece_start[31:2], 2'b00} &&
              address < {piece_start[31:2], 2'b00} + 32'(4 * log[index].length_dw)) begin
            return log[index];
          end
        end
      end
      return null;
    endfunction

    function logic written_before(input tlp_record write, input transaction_t bus[$], input realtime limit);
      logic [31:0] last_word;
      last_word = {write.address[31:2], 2'b00} + 32'(4 * (write.length_dw - 1));
      foreach (bus[index]) begin
        if (bus[index].master == BRIDGE && is_write(bus[index].command) && bus[index].end_time <= limit &&
            last_word >= bus[index].address && last_word < bus[index].address + 32'(4 * bus[index].phases)) begin
          return 1'b1;
        end

        // a write ended by an abort is discarded, and that too finishes it
        if (bus[index].master == BRIDGE && is_write(bus[index].command) && bus[index].end_time <= limit &&
            bus[index].termination inside {TERM_TARGET_ABORT, TERM_MASTER_ABORT} &&
            bus[index].address >= {write.address[31:2], 2'b00} && bus[index].address <= last_word) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A completion for a downstream read must leave only after every upstream posted write that the bridge accepted
    // before it read the data.
    function void check_upstream_order(input tlp_record sent[$], input tlp_record received[$],
                                       input transaction_t bus[$]);
      foreach (bus[index]) begin
        if (bus[index].master == BRIDGE && bus[index].phases > 0 && bus[index].start_time > order_from &&
            bus[index].command inside {CMD_MEMORY_READ, CMD_READ_LINE, CMD_READ_MULTIPLE}) begin
          check_completion(bus[index], sent, received, bus);
        end
      end
    endfunction

    function void check_completion(input transaction_t read, input tlp_record sent[$], input tlp_record received[$],
                                   input transaction_t bus[$]);
      tlp_record request;
      realtime completion_time;
      logic found;

      request = covering_request(sent, read.address, read.start_time);
      if (request == null) begin
        bench_error($sformatf("bridge read %h on the secondary bus without a request", read.address));
        return;
      end
      found = 1'b0;
      foreach (received[index]) begin
        if (!found && received[index].kind == "CplD" && received[index].tag == request.tag &&
            received[index].arrival > request.arrival) begin
          completion_time = received[index].arrival;
          found = 1'b1;
        end
      end
      if (!found) begin
        return;
      end

      foreach (bus[index]) begin
        if (bus[index].bridge_target && is_write(bus[index].command) && bus[index].phases > 0 &&
            bus[index].end_time < read.start_time && bus[index].start_time > order_from) begin
          checks++;
          if (!sent_before(bus[index], received, completion_time)) begin
            bench_error($sformatf("completion for the read of %h passed the upstream write to %h", read.address,
                                  bus[index].address));
          end
        end
      end
    endfunction

    function logic sent_before(input transaction_t write, input tlp_record received[$], input realtime limit);
      logic [31:0] last_word;
      last_word = write.address + 32'(4 * (write.phases - 1));
      foreach (received[index]) begin
        if (received[index].kind == "MWr" && received[index].arrival <= limit &&
            last_word >= {received[index].address[31:2], 2'b00} &&
            last_word < {received[index].address[31:2], 2'b00} + 32'(4 * received[index].length_dw)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
