package ccb_pkg;

  // link and port widths
  localparam int SLOT_BITS = 128;
  localparam int SLOTS = 4;
  localparam int FLIT_BITS = SLOT_BITS * SLOTS;
  localparam int HDR_BITS = 64;
  localparam int SECTOR_BITS = 256;
  localparam int BEAT_BITS = HDR_BITS + SECTOR_BITS;
  localparam int ADDR_BITS = 40;
  localparam int ID_BITS = 8;

  // opcodes, shared by link headers and L2 port beats
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_REDUCE = 4'h3;
  localparam logic [3:0] OP_EVICT = 4'h4;
  localparam logic [3:0] OP_RDATA = 4'h5;
  localparam logic [3:0] OP_INVAL = 4'h6;
  localparam logic [3:0] OP_ACK = 4'h7;
  localparam logic [3:0] OP_CONT = 4'h8;

  // reduction operators, in aux[2:0] of a REDUCE header
  localparam logic [2:0] RED_ADD = 3'd0;
  localparam logic [2:0] RED_SMIN = 3'd1;
  localparam logic [2:0] RED_SMAX = 3'd2;
  localparam logic [2:0] RED_UMIN = 3'd3;
  localparam logic [2:0] RED_UMAX = 3'd4;
  localparam logic [2:0] RED_AND = 3'd5;
  localparam logic [2:0] RED_OR = 3'd6;
  localparam logic [2:0] RED_XOR = 3'd7;

  // header fields
  localparam int HDR_OP_LSB = 60;
  localparam int HDR_ID_LSB = 52;
  localparam int HDR_ADDR_LSB = 12;
  localparam int HDR_MASK_LSB = 8;
  localparam int HDR_AUX_LSB = 0;

  // ack entry on l2_out1 and l2_in1: {valid, count[5:0], tag[7:0]}, four per beat in header[59:0]
  localparam int PORT_ACK_BITS = 15;
  localparam int PORT_ACKS = 4;
  localparam int COUNT_BITS = 6;

  // link ACK header: valid[59:56], entries {kind, id} from bit 20, credits, init, seen
  localparam int LINK_ACKS = 4;
  localparam int LINK_ACK_BITS = 9;
  localparam int LINK_ACK_VALID_LSB = 56;
  localparam int LINK_ACK_ENTRY_LSB = 20;
  localparam int LINK_REQ_CREDIT_LSB = 14;
  localparam int LINK_RESP_CREDIT_LSB = 8;
  localparam int LINK_INIT_BIT = 7;
  localparam int LINK_SEEN_BIT = 6;
  localparam int CREDIT_BITS = 6;
  localparam logic LINK_KIND_REQUEST = 1'b0;
  localparam logic LINK_KIND_INVAL = 1'b1;

  // ingress class buffers, in 320-bit entries; one credit is one entry
  localparam int REQ_ENTRIES = 25;
  localparam int RESP_ENTRIES = 25;

  // line address split
  localparam int SLICE_BITS = 4;
  localparam int BANK_LSB = 4;
  localparam int BANK_BITS = 2;
  localparam int SET_LSB = 6;
  localparam int SET_BITS = 8;
  localparam int TAG_LSB = 14;
  localparam int DIR_TAG_BITS = 26;
  localparam int DIR_WAYS = 8;
  localparam int DIR_BANKS = 4;

  // directory entry: {spare, parity, presence[3:0], tag[25:0]}
  localparam int DIR_ENTRY_BITS = 32;

  // request tracker and atomic merge sizes
  localparam int REQ_TRACKER_ENTRIES = 256;
  localparam int MERGE_ENTRIES = 32;

  function automatic logic [3:0] hdr_op(input logic [HDR_BITS-1:0] header);
    return header[HDR_OP_LSB +: 4];
  endfunction

  function automatic logic [ID_BITS-1:0] hdr_id(input logic [HDR_BITS-1:0] header);
    return header[HDR_ID_LSB +: ID_BITS];
  endfunction

  function automatic logic [ADDR_BITS-1:0] hdr_addr(input logic [HDR_BITS-1:0] header);
    return header[HDR_ADDR_LSB +: ADDR_BITS];
  endfunction

  function automatic logic [3:0] hdr_mask(input logic [HDR_BITS-1:0] header);
    return header[HDR_MASK_LSB +: 4];
  endfunction

  function automatic logic [7:0] hdr_aux(input logic [HDR_BITS-1:0] header);
    return header[HDR_AUX_LSB +: 8];
  endfunction

  function automatic logic [HDR_BITS-1:0] make_header(input logic [3:0] op, input logic [ID_BITS-1:0] id,
                                                      input logic [ADDR_BITS-1:0] addr, input logic [3:0] mask,
                                                      input logic [7:0] aux);
    return {op, id, addr, mask, aux};
  endfunction

  function automatic logic [2:0] popcount4(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // beats that a message occupies in a class buffer, and credits it spends
  function automatic logic [2:0] msg_entries(input logic [HDR_BITS-1:0] header);
    if (hdr_op(header) == OP_RDATA)
      return popcount4(hdr_mask(header));
    return 3'd1;
  endfunction

  // data slots that follow a header on the link
  function automatic logic [3:0] msg_data_slots(input logic [HDR_BITS-1:0] header);
    logic [3:0] slots;
    case (hdr_op(header))
      OP_WRITE,
      OP_REDUCE: slots = 4'd2;
      OP_RDATA: slots = {popcount4(hdr_mask(header)), 1'b0};
      default: slots = 4'd0;
    endcase
    return slots;
  endfunction

endpackage
