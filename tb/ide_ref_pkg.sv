package ide_ref_pkg;

  typedef logic [14:0][127:0] key_schedule_t;

  // field arithmetic
  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1b) : (shifted << 1);
    end
    return product;
  endfunction

  // the s-box is built once from the field inverse and the affine map
  logic [7:0] sbox_table [256];

  function automatic void build_sbox();
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] value;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h00;
      if (x != 0) begin
        power = 8'h01;
        for (int e = 0; e < 254; e++) begin
          power = gf8_mul(power, 8'(x));
        end
        inverse = power;
      end
      value = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
            ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[x] = value;
    end
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] x);
    return sbox_table[x];
  endfunction

  function automatic logic [7:0] times2(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] w);
    return {sbox(w[31:24]), sbox(w[23:16]), sbox(w[15:8]), sbox(w[7:0])};
  endfunction

  // aes-256
  function automatic key_schedule_t aes_expand(input logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    key_schedule_t schedule;
    for (int i = 0; i < 8; i++) begin
      words[i] = key[255 - 32 * i -: 32];
    end
    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = gf8_mul(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++) begin
      schedule[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    end
    return schedule;
  endfunction

  function automatic logic [7:0] state_byte(input logic [127:0] state, input int index);
    return state[127 - 8 * index -: 8];
  endfunction

  function automatic logic [127:0] aes_round(input logic [127:0] state, input logic [127:0] round_key,
                                             input bit final_round);
    logic [7:0] bytes [16];
    logic [7:0] shifted [16];
    logic [7:0] mixed [16];
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      bytes[i] = sbox(state_byte(state, i));
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[4 * c + r] = bytes[4 * ((c + r) % 4) + r];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (final_round) begin
        for (int r = 0; r < 4; r++) begin
          mixed[4 * c + r] = shifted[4 * c + r];
        end
      end else begin
        for (int r = 0; r < 4; r++) begin
          logic [7:0] first;
          logic [7:0] second;
          first = shifted[4 * c + r];
          second = shifted[4 * c + (r + 1) % 4];
          mixed[4 * c + r] = times2(first) ^ times2(second) ^ second
                           ^ shifted[4 * c + (r + 2) % 4] ^ shifted[4 * c + (r + 3) % 4];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8 * i -: 8] = mixed[i];
    end
    return result ^ round_key;
  endfunction

  function automatic logic [127:0] aes_encrypt(input key_schedule_t schedule, input logic [127:0] block);
    logic [127:0] state;
    state = block ^ schedule[0];
    for (int r = 1; r < 15; r++) begin
      state = aes_round(state, schedule[r], r == 14);
    end
    return state;
  endfunction

  // gcm field, bit 127 is the first bit of the block
  function automatic logic [127:0] gf128_mul(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] shifted;
    product = 128'h0;
    shifted = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[0] ? ((shifted >> 1) ^ {8'he1, 120'h0}) : (shifted >> 1);
    end
    return product;
  endfunction

  // zlib crc-32, reflected
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_dword(input logic [31:0] crc, input logic [31:0] dword);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 4; i++) begin
      value = crc32_byte(value, dword[31 - 8 * i -: 8]);
    end
    return value;
  endfunction

  // prefix fields
  function automatic logic [31:0] ide_prefix(input bit mac, input bit key_set, input logic [1:0] substream,
                                             input logic [7:0] stream_id);
    return {8'h92, mac, key_set, 1'b0, mac, 2'b00, substream, stream_id, 8'h00};
  endfunction

  // one window's keystream, pcrc and ghash
  class window_model;
    key_schedule_t schedule;
    logic [95:0] iv;
    logic [127:0] hash_key;
    logic [127:0] tag_mask;
    logic [127:0] ghash;
    longint unsigned aad_bits;
    longint unsigned cipher_bits;
    int unsigned keystream_index;
    int unsigned block_index;
    logic [127:0] block;
    logic [31:0] crc;

    function new(input key_schedule_t key_schedule, input logic [95:0] initial_vector);
      schedule = key_schedule;
      iv = initial_vector;
      hash_key = aes_encrypt(schedule, 128'h0);
      tag_mask = aes_encrypt(schedule, {iv, 32'd1});
      ghash = 128'h0;
      aad_bits = 0;
      cipher_bits = 0;
      keystream_index = 0;
      block_index = 32'hffffffff;
      crc = 32'hffffffff;
    endfunction

    function logic [31:0] keystream_dword();
      int unsigned wanted;
      logic [31:0] dword;
      wanted = keystream_index / 4;
      if (wanted != block_index) begin
        block = aes_encrypt(schedule, {iv, 32'(wanted + 2)});
        block_index = wanted;
      end
      dword = block[127 - 32 * (keystream_index % 4) -: 32];
      keystream_index++;
      return dword;
    endfunction

    function void hash_segment(input logic [31:0] dwords[$]);
      logic [127:0] value;
      int count;
      count = dwords.size();
      for (int first = 0; first < count; first += 4) begin
        value = 128'h0;
        for (int j = 0; j < 4; j++) begin
          if (first + j < count) begin
            value[127 - 32 * j -: 32] = dwords[first + j];
          end
        end
        ghash = gf128_mul(ghash ^ value, hash_key);
      end
    endfunction

    function void absorb_aad(input logic [31:0] dwords[$]);
      hash_segment(dwords);
      aad_bits += 32 * dwords.size();
    endfunction

    function void absorb_cipher(input logic [31:0] dwords[$]);
      hash_segment(dwords);
      cipher_bits += 32 * dwords.size();
    endfunction

    function void encrypt(input logic [31:0] plain[$], input bit payload, ref logic [31:0] cipher[$]);
      for (int i = 0; i < plain.size(); i++) begin
        if (payload) begin
          crc = crc32_dword(crc, plain[i]);
        end
        cipher.push_back(plain[i] ^ keystream_dword());
      end
    endfunction

    function logic [31:0] pcrc_plain();
      logic [31:0] value;
      value = ~crc;
      return {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    function logic [127:0] tag();
      logic [127:0] value;
      value = gf128_mul(ghash ^ {aad_bits, cipher_bits}, hash_key);
      return value ^ tag_mask;
    endfunction

    // egress after the header for one tlp of the window
    function void add_tlp(input logic [31:0] aad[$], input logic [31:0] plain[$], input bit last,
                          ref logic [31:0] egress[$]);
      logic [31:0] cipher[$];
      logic [31:0] crc_plain[$];
      logic [127:0] full_tag;
      absorb_aad(aad);
      encrypt(plain, 1, cipher);
      if (last) begin
        crc_plain.push_back(pcrc_plain());
        encrypt(crc_plain, 0, cipher);
      end
      absorb_cipher(cipher);
      foreach (cipher[i]) begin
        egress.push_back(cipher[i]);
      end
      if (last) begin
        full_tag = tag();
        egress.push_back(full_tag[127:96]);
        egress.push_back(full_tag[95:64]);
        egress.push_back(full_tag[63:32]);
      end
    endfunction
  endclass

  // known answers: fips-197 c.3 and gcm test case 16
  function automatic int reference_selftest();
    int errors;
    key_schedule_t schedule;
    window_model model;
    logic [31:0] aad[$];
    logic [31:0] plain[$];
    logic [31:0] cipher[$];
    logic [479:0] plain_bits;
    logic [479:0] cipher_bits;
    logic [479:0] got_bits;
    logic [127:0] got_tag;
    errors = 0;
    build_sbox();
    schedule = aes_expand(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    if (aes_encrypt(schedule, 128'h00112233445566778899aabbccddeeff) != 128'h8ea2b7ca516745bfeafc49904b496089) begin
      errors++;
    end
    schedule = aes_expand(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308);
    model = new(schedule, 96'hcafebabefacedbaddecaf888);
    plain_bits = 480'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39;
    cipher_bits = 480'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662;
    aad = '{32'hfeedface, 32'hdeadbeef, 32'hfeedface, 32'hdeadbeef, 32'habaddad2};
    for (int i = 0; i < 15; i++) begin
      plain.push_back(plain_bits[479 - 32 * i -: 32]);
    end
    model.absorb_aad(aad);
    model.encrypt(plain, 1, cipher);
    model.absorb_cipher(cipher);
    for (int i = 0; i < 15; i++) begin
      got_bits[479 - 32 * i -: 32] = cipher[i];
    end
    got_tag = model.tag();
    if (got_bits != cipher_bits || got_tag != 128'h76fc6ece0f4e1768cddf8853bb2d551b) begin
      errors++;
    end
    if (crc32_dword(crc32_dword(32'hffffffff, 32'h31323334), 32'h35363738) != ~32'h9ae0daaf) begin
      errors++;
    end
    return errors;
  endfunction

  // one tlp as the bench sends it and as the receiver finds it
  class tlp_item;
    int unsigned id;
    bit ide;
    logic [1:0] stream;
    logic [1:0] substream;
    int header_dws;
    logic [31:0] dws[$];
    int gap;
    int bubble_pct;

    longint seq;
    longint accept_cycle;
    longint last_presented_cycle;
    int drop_kind;
    bit key_set;
    bit key_set_certain;
    logic [7:0] stream_id;
    int window_n;
    bit in_trial;
    int config_seen;
    bit committed;

    logic [31:0] egress[$];
    bit mac;
    bit aborted;
    longint egress_end_cycle;
    logic [31:0] expect_egress[$];
    bit has_expect;

    function int payload_dws();
      return dws.size() - header_dws;
    endfunction

    function bit is_short();
      return dws.size() <= 8;
    endfunction
  endclass

  // a key load accepted by the design
  class key_epoch;
    key_schedule_t schedule;
    logic [255:0] key;
    logic [31:0] fixed;
    bit continuing;
    longint issue_seq;
    longint ack_seq;
    bit refused;
  endclass

  // one register access waiting for the port
  class cfg_request;
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit finished;
  endclass

endpackage
