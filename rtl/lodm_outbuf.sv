// Output buffer of one fabric port.
module lodm_outbuf
  import lodm_pkg::*;
#(
  parameter int DEPTH = OB_DEPTH
) (
  input  logic         clk_core,
  input  logic         rst_core_n_sync,
  input  logic         scan_en,

  // words from the crossbar
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [6:0]   in_tag,

  // fabric port
  output logic         fabric_valid,
  output logic [127:0] fabric_data,
  output logic [6:0]   fabric_tag,
  input  logic         fabric_ready,

  // one credit per word that left
  output logic         credit_return
);

  // the head register is the last of the DEPTH words
  localparam int STORE = DEPTH - 1;

  // The store keeps one-hot pointers and a thermometer count, so the late
  // fabric ready reaches each of their registers through one select.
  logic [STORE-1:0]        write_slot;
  logic [STORE-1:0]        read_slot;
  logic [STORE-1:0]        filled;               // bit k: more than k words stored
  logic                    store_empty;
  logic                    head_free;
  logic                    write_store;
  logic                    read_store;
  logic [STORE-1:0][134:0] store_word;
  logic [STORE-1:0]        entry_clock;
  logic [134:0]            store_head;
  logic                    head_valid;           // head register, before the reset gate

  assign store_empty = ~filled[0];
  assign head_free = ~fabric_valid | fabric_ready;
  assign write_store = in_valid & ~(head_free & store_empty);
  assign read_store = head_free & ~store_empty;

  // STORE ENTRIES
  // The entry under the write pointer is written on every input word, also
  // when the word goes straight to the head; that entry is always free then,
  // and the gate enable stays off the late fabric ready.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    lodm_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (in_valid & write_slot[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [134:0] word;

    always_ff @(posedge entry_clock[i]) begin
      word <= {in_tag, in_data};
    end

    assign store_word[i] = word;
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | ({135{read_slot[i]}} & store_word[i]);
    end
  end

`ifdef LODM_LOW_POWER
  // HOLD CLOCK
  // The pointers, the count and the head word change only while a word comes
  // in or waits in the store. The gate leaves out the late fabric ready, and
  // the head keeps its own select on it.
  logic hold_clock;

  lodm_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n_sync | in_valid | ~store_empty),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  assert property (@(posedge hold_clock) disable iff (!rst_core_n_sync) !rst_core_n_sync || in_valid || (filled != '0))
    else $error("low-power gate outbuf_hold: clock without enable");

`endif
  // POINTERS AND COUNT
`ifdef LODM_LOW_POWER
  always_ff @(posedge hold_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      write_slot <= STORE'(1);
      read_slot <= STORE'(1);
      filled <= '0;
    end else begin
      if (write_store) begin
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
      end
      if (read_store) begin
        read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
      end
      if (write_store && !read_store) begin
        filled <= {filled[STORE-2:0], 1'b1};
      end else if (read_store && !write_store) begin
        filled <= {1'b0, filled[STORE-1:1]};
      end
    end
  end

  // HEAD
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~store_empty | in_valid;
    end
  end

  // The synchronized reset falls as soon as the core reset is asserted, while the head register clears
  // only at the next edge. The valid is gated with it so that no word is offered from the assertion on.
  assign fabric_valid = head_valid & rst_core_n_sync;

`ifdef LODM_LOW_POWER
  always_ff @(posedge hold_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (head_free) begin
      if (store_empty) begin
        fabric_data <= in_data;
        fabric_tag <= in_tag;
      end else begin
        {fabric_tag, fabric_data} <= store_head;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= fabric_valid & fabric_ready;
    end
  end

  // CHECKS
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) !(write_store && !read_store && filled[STORE-1]));

endmodule
