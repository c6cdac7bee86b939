// Stand-in for the kit pad models, used only by the reset X-check

// Icarus rejects the kit sg13g2_io.v with our chip top, because its output pad pins are
// inout and the top ports they drive are output logic variables. We keep the kit names
// and the pass-through function, with the output pad pin made a plain output.

`timescale 1ns/10ps

module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
    inout  iovdd;
    inout  iovss;
    inout  vdd;
    inout  vss;
    input  pad;
    output p2c;

    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
    inout  iovdd;
    inout  iovss;
    inout  vdd;
    inout  vss;
    output pad;
    input  c2p;

    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
    inout iovdd;
    inout iovss;
    inout vdd;
    inout vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
    inout iovdd;
    inout iovss;
    inout vdd;
    inout vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
    inout iovdd;
    inout iovss;
    inout vdd;
    inout vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
    inout iovdd;
    inout iovss;
    inout vdd;
    inout vss;
endmodule
