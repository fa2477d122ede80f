// Reassembly page lists

module ds_reassembly_pages (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Allocation, chained behind the frame's current page
  input  logic       alloc,
  input  logic       alloc_chain,
  input  logic [4:0] alloc_previous,
  output logic [4:0] alloc_page,
  output logic       empty,

  // Return a chain of pages
  input  logic       splice,
  input  logic [4:0] splice_head,
  input  logic [4:0] splice_tail,
  input  logic [4:0] splice_count,

  // Follow a frame's chain
  input  logic [4:0] lookup_page,
  output logic [4:0] lookup_next
);

  localparam int NUM_PAGES = 32;

  logic [4:0] link [NUM_PAGES];
  logic [4:0] free_head;
  logic [4:0] free_tail;
  logic [5:0] free_count;
  logic [5:0] left_count;
  logic       append;
  logic       chain_q;
  logic       alloc_q;
  logic [4:0] chain_from_q;
  logic [4:0] chain_to_q;

  // Take an allocation into the list one cycle late. Allocations are at
  // least two cycles apart, because each needs a payload word and a frame
  // fills a page in 32 words, so the next one always sees the new head.
  assign alloc_page  = free_head;
  assign left_count  = free_count - 6'(alloc_q);
  assign empty       = (left_count == 6'd0);
  assign lookup_next = link[lookup_page];

  // Splice behind the tail unless the allocation emptied the list
  assign append = splice & (left_count != 6'd0);

  // Link a new page one cycle late, which keeps the allocation decision off
  // the link clock gates. Nothing follows that link before the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q      <= 1'b0;
      chain_q      <= 1'b0;
      chain_from_q <= 5'd0;
      chain_to_q   <= 5'd0;
    end else begin
      alloc_q      <= alloc;
      chain_q      <= alloc & alloc_chain;
      chain_from_q <= alloc_previous;
      chain_to_q   <= free_head;
    end
  end

  for (genvar page = 0; page < NUM_PAGES; page++) begin : g_link
    logic       link_clk;
    logic       chain_here;
    logic       splice_here;
    logic [4:0] link_q;

    assign chain_here  = chain_q & (chain_from_q == 5'(page));
    assign splice_here = append & (free_tail == 5'(page));

    gtc_clk_gate u_gate (
      .clk        (clk),
      .enable     (chain_here | splice_here),
      .test_enable(scan_en),
      .gclk       (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_q <= 5'((page + 1) % NUM_PAGES);
      end else begin
        link_q <= chain_here ? chain_to_q : splice_head;
      end
    end

    assign link[page] = link_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head  <= 5'd0;
      free_tail  <= 5'(NUM_PAGES - 1);
      free_count <= 6'(NUM_PAGES);
    end else begin
      free_count <= left_count + (splice ? {1'b0, splice_count} : 6'd0);

      if (splice & ~append) begin
        free_head <= splice_head;
      end else if (alloc_q) begin
        free_head <= link[free_head];
      end

      if (splice) begin
        free_tail <= splice_tail;
      end
    end
  end

  // Check the list against its users
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc & empty));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc & alloc_q));
  assert property (@(posedge clk) disable iff (!rst_n) (free_count <= 6'(NUM_PAGES)));

endmodule
