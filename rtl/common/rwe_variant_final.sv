// Final revision selection

package rwe_variant_pkg;

  localparam bit IPV4_FILL = 1'b1;

endpackage
