package gmme_pkg;

  // Array size
  localparam int MAC_COLS = 8;
  localparam int MAC_ROWS = 4;
  localparam int GRID = 4;
  localparam int ROWS = MAC_ROWS * GRID;
  localparam int COLS = MAC_COLS * GRID;
  localparam int OUTPUTS = ROWS * COLS;
  localparam int TILE_OUTPUTS = MAC_ROWS * MAC_COLS;

  // Partial storage
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_BANKS = (OUTPUTS + SRAM_WORDS - 1) / SRAM_WORDS;
  localparam int BANK_WORDS = (OUTPUTS + SRAM_BANKS - 1) / SRAM_BANKS;
  localparam int PARTIAL_BITS = 128;

  // Scan
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = GRID * GRID * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Moduli, in pass order
  localparam int PASSES = 16;
  localparam int MODULUS [PASSES] = '{
    256, 255, 253, 251, 247, 241, 239, 233,
    229, 227, 223, 217, 199, 197, 193, 191
  };

  // 256^j mod m_p
  function automatic int byte_weight(int pass, int position);
    int weight;
    weight = 1 % MODULUS[pass];
    for (int j = 0; j < position; j++)
      weight = (weight * 256) % MODULUS[pass];
    return weight;
  endfunction

  // M_p, the product of the moduli ahead of pass p
  function automatic logic [PARTIAL_BITS-1:0] prefix_product(int pass);
    logic [PARTIAL_BITS-1:0] product;
    product = 1;
    for (int q = 0; q < pass; q++)
      product = product * MODULUS[q];
    return product;
  endfunction

  // M, the product of all moduli
  function automatic logic [PARTIAL_BITS-1:0] full_product();
    return prefix_product(PASSES - 1) * MODULUS[PASSES-1];
  endfunction

  // M_p mod m_p
  function automatic int prefix_residue(int pass);
    int residue;
    residue = 1 % MODULUS[pass];
    for (int q = 0; q < pass; q++)
      residue = (residue * MODULUS[q]) % MODULUS[pass];
    return residue;
  endfunction

  // inverse of M_p mod m_p
  function automatic int prefix_inverse(int pass);
    int residue;
    residue = prefix_residue(pass);
    for (int candidate = 1; candidate < MODULUS[pass]; candidate++)
      if ((residue * candidate) % MODULUS[pass] == 1)
        return candidate;
    return 0;
  endfunction

endpackage
