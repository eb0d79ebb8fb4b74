package occ_tb_pkg;

  // AHB TRANSFERS
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit [1:0] trans;
    bit sel;
    bit ready;
    bit hold_reset;                        // an idle cycle with hresetn low
    bit release_reset;                     // hresetn rises with this address phase
    int id;
  } ahb_op_t;

  function automatic ahb_op_t op_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = 1;
    op.addr = addr;
    op.size = size;
    op.wdata = data;
    op.rdata = 0;
    op.trans = 2'b10;
    op.sel = 1;
    op.ready = 1;
    op.hold_reset = 0;
    op.release_reset = 0;
    op.id = 0;
    return op;
  endfunction

  function automatic ahb_op_t op_read(bit [11:0] addr);
    ahb_op_t op;
    op = op_write(addr, 0);
    op.write = 0;
    return op;
  endfunction

  function automatic ahb_op_t op_idle();
    ahb_op_t op;
    op = op_write(0, 0);
    op.sel = 0;
    op.trans = 2'b00;
    return op;
  endfunction

  function automatic bit taken(ahb_op_t op);
    return op.sel && op.trans[1] && op.ready && !op.hold_reset;
  endfunction

  // register image after a write of the given size
  function automatic bit [31:0] merge_lanes(bit [31:0] old, bit [11:0] addr, bit [2:0] size, bit [31:0] data);
    bit [31:0] mask;
    if (size == 3'd0)
      mask = 32'hFF << (8 * addr[1:0]);
    else if (size == 3'd1)
      mask = 32'hFFFF << (16 * addr[1]);
    else
      mask = 32'hFFFF_FFFF;
    return (old & ~mask) | (data & mask);
  endfunction

  // Transfers wait here for the bus process, which issues them in order and
  // back to back when they were posted together.
  class occ_bus;
    ahb_op_t pending[$];
    bit [31:0] results[int];
    int next_id;
    int completed;

    function new();
      next_id = 0;
      completed = 0;
    endfunction

    function int post(ahb_op_t op);
      op.id = next_id;
      next_id++;
      pending.push_back(op);
      return op.id;
    endfunction

    function int post_all(ref ahb_op_t ops[$]);
      foreach (ops[i])
        ops[i].id = post(ops[i]);
      return next_id;
    endfunction

    function int write(bit [11:0] addr, bit [31:0] data, bit [2:0] size);
      return post(op_write(addr, data, size)) + 1;
    endfunction

    function int read(bit [11:0] addr);
      return post(op_read(addr)) + 1;
    endfunction

    function bit [31:0] take(int id);
      bit [31:0] data;
      data = results[id];
      results.delete(id);
      return data;
    endfunction

    function void collect(ref ahb_op_t ops[$]);
      foreach (ops[i])
        if (taken(ops[i]) && !ops[i].write)
          ops[i].rdata = take(ops[i].id);
    endfunction
  endclass

  // register checks run from one table
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] want;
    bit [2:0] size;
  } check_entry_t;

  function automatic check_entry_t check_entry(bit [11:0] addr, bit [31:0] data, bit [31:0] want,
                                               bit [2:0] size = 3'd2);
    check_entry_t entry;
    entry.addr = addr;
    entry.data = data;
    entry.want = want;
    entry.size = size;
    return entry;
  endfunction

endpackage
