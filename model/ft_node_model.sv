package ft_node_model;

  localparam int NUM_PORTS = 6;
  localparam int NUM_CHILDREN = 4;
  localparam int NUM_VCS = 2;
  localparam int BUFFER_FLITS = 64;

  // deepest output queue that the specification accepts
  localparam int OQ_DEPTH_MAX = 6;

  typedef logic [127:0] flit_t;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ENABLE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_MISROUTE_COUNT = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h040;
  localparam logic [11:0] REG_FLIT_COUNT = 12'h100;
  localparam logic [11:0] REG_STALL_COUNT = 12'h180;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {ROUTE_DOWN, ROUTE_UP, ROUTE_MISROUTE} route_e;

  typedef enum int {
    KIND_UNMAPPED,
    KIND_CTRL,
    KIND_ENABLE,
    KIND_STATUS,
    KIND_ERROR,
    KIND_MISROUTE,
    KIND_DROP,
    KIND_CREDIT_LIMIT,
    KIND_FLIT_COUNT,
    KIND_STALL_COUNT
  } reg_kind_e;

  function automatic logic [11:0] credit_limit_addr(int port, int vc);
    return REG_CREDIT_LIMIT + 12'(8 * port + 4 * vc);
  endfunction

  function automatic logic [11:0] flit_count_addr(int port, int vc);
    return REG_FLIT_COUNT + 12'(8 * port + 4 * vc);
  endfunction

  function automatic logic [11:0] stall_count_addr(int port, int vc);
    return REG_STALL_COUNT + 12'(8 * port + 4 * vc);
  endfunction

  // decode of a byte address into register kind, port and channel
  function automatic reg_kind_e decode(logic [11:0] addr, output int port, output int vc);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    port = 0;
    vc = 0;
    case (word)
      REG_CTRL: return KIND_CTRL;
      REG_ENABLE: return KIND_ENABLE;
      REG_STATUS: return KIND_STATUS;
      REG_ERROR: return KIND_ERROR;
      REG_MISROUTE_COUNT: return KIND_MISROUTE;
      REG_DROP_COUNT: return KIND_DROP;
      default: ;
    endcase
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        port = p;
        vc = v;
        if (word == credit_limit_addr(p, v)) return KIND_CREDIT_LIMIT;
        if (word == flit_count_addr(p, v)) return KIND_FLIT_COUNT;
        if (word == stall_count_addr(p, v)) return KIND_STALL_COUNT;
      end
    end
    port = 0;
    vc = 0;
    return KIND_UNMAPPED;
  endfunction

  // flit contents
  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // The packet id sits in bits 127:96 of every flit, so a body flit that is
  // mistaken for a head names a packet that is already open.
  function automatic flit_t head_flit(int unsigned id, logic [7:0] dest, int length,
                                      int unsigned seq, int src, int vc);
    flit_t flit;
    logic [31:0] salt;
    salt = mix(id ^ 32'h2545f491);
    flit[7:0] = dest;
    flit[13:8] = 6'(length);
    flit[45:14] = salt;
    flit[63:46] = mix(salt)[17:0];
    flit[79:64] = 16'(seq);
    flit[87:80] = 8'(src);
    flit[95:88] = 8'(vc);
    flit[127:96] = id;
    return flit;
  endfunction

  function automatic flit_t body_flit(int unsigned id, int index);
    flit_t flit;
    logic [31:0] salt;
    salt = mix(id * 32'h9e3779b9 + 32'(index));
    flit[31:0] = salt;
    flit[63:32] = mix(salt ^ 32'h68e31da4);
    flit[89:64] = mix(salt + 32'h1b873593)[25:0];
    flit[95:90] = 6'(index);
    flit[127:96] = id;
    return flit;
  endfunction

  function automatic int head_length(flit_t head);
    return (head[13:8] == 0) ? 64 : int'(head[13:8]);
  endfunction

  function automatic int unsigned flit_id(flit_t flit);
    return flit[127:96];
  endfunction

  // configuration, routing and register prediction
  class node_model;
    int level;
    logic [7:0] prefix;
    logic [5:0] enable;
    logic [5:0] error;
    int credit_limit[NUM_PORTS][NUM_VCS];

    function new();
      reset();
    endfunction

    function void reset();
      level = 1;
      prefix = 8'h00;
      enable = '0;
      error = '0;
      foreach (credit_limit[p, v]) credit_limit[p][v] = BUFFER_FLITS;
    endfunction

    function logic [31:0] ctrl_value();
      return {16'h0000, prefix, 6'b000000, 2'(level)};
    endfunction

    function bit inside_subtree(logic [7:0] dest);
      int shift;
      shift = 2 * level;
      return (dest >> shift) == (prefix >> shift);
    endfunction

    function int child_of(logic [7:0] dest);
      return int'({24'd0, dest} >> (2 * level - 2)) & 3;
    endfunction

    function route_e route(int in_port, logic [7:0] dest);
      if (inside_subtree(dest)) return ROUTE_DOWN;
      if (in_port < NUM_CHILDREN) return ROUTE_UP;
      return ROUTE_MISROUTE;
    endfunction

    // outputs that may carry the packet, one bit per port
    function logic [5:0] legal_outputs(int in_port, logic [7:0] dest);
      case (route(in_port, dest))
        ROUTE_DOWN: return 6'(1 << child_of(dest));
        ROUTE_UP: return 6'b110000;
        default: return 6'b000000;
      endcase
    endfunction

    // a destination inside the subtree below the given child
    function logic [7:0] dest_below(int child, logic [7:0] low);
      logic [7:0] dest;
      logic [7:0] mask;
      mask = 8'hff << (2 * level);
      dest = (prefix & mask) | (low & ~mask);
      dest = dest & ~(8'h03 << (2 * level - 2));
      dest = dest | 8'(child << (2 * level - 2));
      return dest;
    endfunction

    // a destination outside the subtree
    function logic [7:0] dest_outside(logic [7:0] low);
      logic [7:0] dest;
      dest = low;
      if (inside_subtree(dest)) dest = dest ^ 8'h80;
      return dest;
    endfunction

    // A counter write is answered OKAY here, and the caller zeroes its count.
    function logic [1:0] write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                               output reg_kind_e kind, output int port, output int vc);
      kind = decode(addr, port, vc);
      if (kind == KIND_UNMAPPED || kind == KIND_STATUS) return RESP_SLVERR;
      if (strobe != 4'hf) return RESP_SLVERR;
      case (kind)
        KIND_CTRL: begin
          if (data[1:0] == 2'd0) return RESP_SLVERR;
          level = int'(data[1:0]);
          prefix = data[15:8];
        end
        KIND_ENABLE: enable = data[5:0];
        KIND_ERROR: error = error & ~data[5:0];
        KIND_CREDIT_LIMIT: begin
          if (data < 1 || data > BUFFER_FLITS) return RESP_SLVERR;
          credit_limit[port][vc] = int'(data);
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Value of a register that the model holds exactly. Counters and STATUS
    // come from the bench's monitors instead.
    function logic [31:0] register_value(reg_kind_e kind, int port, int vc);
      case (kind)
        KIND_CTRL: return ctrl_value();
        KIND_ENABLE: return {26'd0, enable};
        KIND_ERROR: return {26'd0, error};
        KIND_CREDIT_LIMIT: return 32'(credit_limit[port][vc]);
        default: return 32'd0;
      endcase
    endfunction
  endclass

endpackage
