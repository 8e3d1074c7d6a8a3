// ============================================================================
// ledger_levels4.sv
// Price levels per side of a book in this build: 4
// ============================================================================

// The build lists one file of rtl/levels/ ahead of the package ledger_pkg:
// ledger_levels3.sv for the released design, ledger_levels4.sv for the
// four-level derivative (specification, section 17). Nothing else differs.
package ledger_levels_pkg;

  localparam int LEVELS = 4;

endpackage
