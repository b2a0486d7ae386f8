// Engine configuration

// Lanes of the dot-product unit (2, 4 or 8)
localparam integer LANES = 4;

// Pipeline depths of the FP32 adder and multiplier
localparam integer FADD_LAT = 3;
localparam integer FMUL_LAT = 3;
