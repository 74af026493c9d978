module pci_arbiter (
  input  logic       pci_clk,
  output logic       branch_en,
  input  logic       pci_rst_n,
  input  logic       scan_en,

  input  logic [3:0] io_req_n_i,
  output logic [3:0] io_gnt_n_o,

  input  logic       bridge_req,
  output logic       bridge_grant,
  output logic       bridge_grant_next,

  input  logic       bus_frame,
  input  logic       bus_irdy,
  input  logic       bus_frame_q,
  output logic [2:0] bus_owner
);

  // Agents 0 to 3 are the external masters and agent 4 is the bridge.
  localparam int AGENTS = 5;
  localparam logic [2:0] BRIDGE = 3'd4;

  // A granted master that leaves the idle bus unused for 16 clocks loses its grant.
  localparam logic [3:0] START_LIMIT = 4'd15;

  function automatic logic [2:0] next_agent(input logic [2:0] agent);
    return agent == BRIDGE ? 3'd0 : agent + 3'd1;
  endfunction

  logic [3:0] req_q;
  logic [AGENTS-1:0] requests;
  logic [AGENTS-1:0] grant;
  logic [AGENTS-1:0] grant_last;
  logic [AGENTS-1:0] grant_next;
  logic [2:0] granted;
  logic [2:0] last_granted;
  logic [2:0] last_owner;
  logic [2:0] rotate_after;
  logic [3:0] idle_count;
  logic idle;
  logic address_start;
  logic start_missed;
  logic pass_over;

  // arbiter clock
  // A bus parked on the bridge with no request and no transaction changes nothing here, because the parked grant also
  // holds the start counter at zero.
  logic arbiter_en;
  logic arbiter_clk;

  assign arbiter_en = io_req_n_i != 4'hf
                      || req_q != 4'h0
                      || bridge_req
                      || bus_frame
                      || bus_frame_q
                      || grant != 5'b10000
                      || grant_last != grant;

  clock_gate u_arbiter_gate (
    .clk     (pci_clk),
    .en      (arbiter_en),
    .test_en (scan_en),
    .gclk    (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk or negedge pci_rst_n) begin
    if (!pci_rst_n)
      req_q <= '0;
    else
      req_q <= ~io_req_n_i;
  end

  // A new GNT# is first seen at the edge where the grant register loads, so every decision takes the bus as the pads
  // show it at that edge: the idle state, and an address phase whose master becomes the last owner at once.
  assign requests = {bridge_req, req_q};
  assign idle = !bus_frame && !bus_irdy;
  assign address_start = bus_frame && !bus_frame_q;
  assign start_missed = idle_count == START_LIMIT;
  assign pass_over = idle && |grant && start_missed;

  always_comb begin
    granted = '0;
    for (int i = 0; i < AGENTS; i++) begin
      if (grant[i]) begin
        granted = 3'(i);
      end
    end
  end

  // rotating priority
  // A master that is passed over takes the place of the last owner, so the rotation goes on after it.
  logic [AGENTS-1:0] eligible;
  logic candidate_any;
  logic [2:0] candidate;

  assign rotate_after = address_start ? last_granted : last_owner;

  always_comb begin
    eligible = requests;
    if (|grant && start_missed) begin
      eligible[granted] = 1'b0;
    end
    candidate_any = |eligible;
    candidate = BRIDGE;
    for (int step = AGENTS; step >= 1; step--) begin
      logic [2:0] agent;
      agent = rotate_after;
      for (int k = 0; k < step; k++) begin
        agent = next_agent(agent);
      end
      if (eligible[agent]) begin
        candidate = agent;
      end
    end
  end

  // GNT# moves in the same clock only while the bus is busy. On an idle bus one clock passes with no grant, so a
  // parked agent releases AD before the next one can start.
  always_comb begin
    grant_next = grant;
    if (!(|grant)) begin
      grant_next = '0;
      grant_next[candidate] = 1'b1;
    end else if (idle) begin
      if (!eligible[granted] && (candidate_any || granted != BRIDGE)) begin
        grant_next = '0;
      end
    end else begin
      grant_next = '0;
      grant_next[candidate_any ? candidate : BRIDGE] = 1'b1;
    end
  end

  assign bridge_grant_next = grant_next[BRIDGE];

  always_ff @(posedge arbiter_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      grant <= '0;
      grant_last <= '0;
      idle_count <= '0;
    end else begin
      grant <= grant_next;
      grant_last <= grant;
      if (!idle || grant_next != grant || granted == BRIDGE) begin
        idle_count <= '0;
      end else if (!start_missed) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  assign io_gnt_n_o = ~grant[3:0];
  assign bridge_grant = grant[BRIDGE];

  // owner of the transaction
  // A master starts in the clock after it samples its GNT#, so the owner is the agent that was granted in the clock
  // before the address phase.

  always_comb begin
    last_granted = bus_owner;
    for (int i = 0; i < AGENTS; i++) begin
      if (grant_last[i]) begin
        last_granted = 3'(i);
      end
    end
  end

  always_ff @(posedge arbiter_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      bus_owner <= BRIDGE;
      last_owner <= BRIDGE;
    end else begin
      if (address_start) begin
        bus_owner <= last_granted;
        last_owner <= last_granted;
      end else if (pass_over) begin
        last_owner <= granted;
      end
    end
  end

  // branch enable
  assign branch_en = arbiter_en;

endmodule
