// Classes of FP32 values in the logarithm's argument

// NaN of either sign
function automatic is_nan(input [31:0] value);
    is_nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
endfunction

// Sign 0 or NaN
function automatic is_positive(input [31:0] value);
    is_positive = ~value[31] | is_nan(value);
endfunction

// At least 1.0 with sign 0, infinity included, or NaN
function automatic is_large(input [31:0] value);
    is_large = (~value[31] & (value[30:0] >= 31'h3F800000)) | is_nan(value);
endfunction

// Argument that the logarithm must see: +0, at least 1.0, or NaN
function automatic is_argument(input [31:0] value);
    is_argument = (value == 32'd0) | is_large(value);
endfunction
