// Synchronous reset as logic

module \$_SDFF_PP0_ (input D, input C, input R, output Q);
    \$_DFF_P_ _TECHMAP_REPLACE_ (.D(D & ~(R)), .C(C), .Q(Q));
endmodule

module \$_SDFFE_PP0P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(R)), .C(C), .E((E) | (R)), .Q(Q));
endmodule

module \$_SDFFCE_PP0P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(R)), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFE_PP0N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(R)), .C(C), .E((~E) | (R)), .Q(Q));
endmodule

module \$_SDFFCE_PP0N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(R)), .C(C), .E(~E), .Q(Q));
endmodule

module \$_SDFF_PP1_ (input D, input C, input R, output Q);
    \$_DFF_P_ _TECHMAP_REPLACE_ (.D(D | (R)), .C(C), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (R)), .C(C), .E((E) | (R)), .Q(Q));
endmodule

module \$_SDFFCE_PP1P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (R)), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFE_PP1N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (R)), .C(C), .E((~E) | (R)), .Q(Q));
endmodule

module \$_SDFFCE_PP1N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (R)), .C(C), .E(~E), .Q(Q));
endmodule

module \$_SDFF_PN0_ (input D, input C, input R, output Q);
    \$_DFF_P_ _TECHMAP_REPLACE_ (.D(D & ~(~R)), .C(C), .Q(Q));
endmodule

module \$_SDFFE_PN0P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(~R)), .C(C), .E((E) | (~R)), .Q(Q));
endmodule

module \$_SDFFCE_PN0P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(~R)), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFE_PN0N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(~R)), .C(C), .E((~E) | (~R)), .Q(Q));
endmodule

module \$_SDFFCE_PN0N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~(~R)), .C(C), .E(~E), .Q(Q));
endmodule

module \$_SDFF_PN1_ (input D, input C, input R, output Q);
    \$_DFF_P_ _TECHMAP_REPLACE_ (.D(D | (~R)), .C(C), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (~R)), .C(C), .E((E) | (~R)), .Q(Q));
endmodule

module \$_SDFFCE_PN1P_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (~R)), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFE_PN1N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (~R)), .C(C), .E((~E) | (~R)), .Q(Q));
endmodule

module \$_SDFFCE_PN1N_ (input D, input C, input R, input E, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | (~R)), .C(C), .E(~E), .Q(Q));
endmodule
