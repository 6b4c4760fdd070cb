`timescale 1ns/10ps

// the bond pad is metal only and connects the pad cell to the package
module bondpad_70x70 (pad);
    inout pad;
endmodule
