// Scan state read by the port's assertions.
package port_checks;

  // Set at the first clock edge that finds scan_en high and cleared in
  // reset. Only assertions write and read it, so synthesis sees none of it.
  logic scan_since_reset;

endpackage
