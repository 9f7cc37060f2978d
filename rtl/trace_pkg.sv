// Trace compressor constants
package trace_pkg;

  // Stream and header fields
  localparam int STREAMS = 8;
  localparam int ID_WIDTH = 12;
  localparam int ADDRESS_WIDTH = 40;
  localparam int ATTRIBUTE_WIDTH = 24;

  // Contexts
  localparam int INDEX_WIDTH = 7;
  localparam int CONTEXTS = 128;
  localparam int CONFIDENCE_WIDTH = 2;

  // Attribute fields, packed from bit 0: length, size, burst, cache, protection, QoS
  localparam int ATTRIBUTE_FIELDS = 6;

  function automatic int field_lsb(input int field);
    case (field)
      0: return 0;
      1: return 8;
      2: return 11;
      3: return 13;
      4: return 17;
      default: return 20;
    endcase
  endfunction

  function automatic int field_width(input int field);
    case (field)
      0: return 8;
      1: return 3;
      2: return 2;
      3: return 4;
      4: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic logic [ATTRIBUTE_WIDTH-1:0] field_mask(input int field);
    logic [ATTRIBUTE_WIDTH-1:0] ones;
    ones = '1;
    return (ones >> (ATTRIBUTE_WIDTH - field_width(field))) << field_lsb(field);
  endfunction

  // Tokens
  localparam int TOKEN_WIDTH = 96;
  localparam int NIBBLE_COUNT_WIDTH = 5;
  localparam int DELTA_NIBBLES_WIDTH = 4;

  // Credits and counters
  localparam int CREDITS = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int HEADER_COUNT_WIDTH = 32;
  localparam int DROP_COUNT_WIDTH = 16;

endpackage
