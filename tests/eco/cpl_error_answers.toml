# ==============================================================================
# cpl_error_answers.toml
# Answers to the surviving mutants of cpl_error.patch
# ==============================================================================

# Each answer names its mutant by line and change as the mutant table prints
# them. mutate_changes.py puts these in the survivor table of its report.

[[answer]]
line   = "rtl/csr_axil.sv:279"
change = "write_address == ADDR_ERROR to (dropped)"
reason = "A write of ones to CONTROL cleared every ERROR bit. The length run now writes 0xF with strobe 1 to CONTROL while all four ERROR bits are set and then reads ERROR, which must still be 0xF."
check  = "Caught by the length run of this draw."

[[answer]]
line   = "rtl/csr_axil.sv:44"
change = "completion_error to [2:0] completion_error"
reason = "The one-bit net of winch_csa is zero-extended at the wider port, and error_set keeps the low four bits of the six-bit concatenation, whose bit 3 is completion_error[0]."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/csr_axil.sv:44"
change = "completion_error to [1:0] completion_error"
reason = "The one-bit net of winch_csa is zero-extended at the wider port, and error_set keeps the low four bits of the five-bit concatenation, whose bit 3 is completion_error[0]."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/winch_csa.sv:482"
change = "completion_error to [2:0] completion_error"
reason = "The one-bit expression is zero-extended into the wider net, which is read only at the one-bit input of csr_axil, where bit 0 is kept."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/winch_csa.sv:482"
change = "completion_error to [1:0] completion_error"
reason = "The one-bit expression is zero-extended into the wider net, which is read only at the one-bit input of csr_axil, where bit 0 is kept."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/csr_axil.sv:83"
change = "[3:0] to [4:0]"
reason = "write_data[4] is loaded from the zero extension of s_axil_wdata[3:0], and neither pause nor error_clear reads it, because error_clear keeps the low four bits."
check  = "Synthesis proves its netlist equal to the mutated RTL, and the equivalence checker proves that netlist equal to the patched RTL with registers free (make metal-eco-mutant-netlists). The Yosys proof cannot pair write_data[4]."

[[answer]]
line   = "rtl/csr_axil.sv:283"
change = "4'b0000 to 3'b000"
reason = "The three-bit zero is zero-extended to the four bits of error."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/csr_axil.sv:223"
change = "[3:0] to [4:0]"
reason = "error_set[4] is the zero extension of the four-bit concatenation, and the update of the four-bit error keeps the low four bits."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."

[[answer]]
line   = "rtl/csr_axil.sv:221"
change = "[3:0] to [4:0]"
reason = "error[4] is cleared by the core reset and then keeps its value, because error_set[4] is 0 and ~error_clear is taken at five bits, where its bit 4 is 1. ERROR bit 4 reads error[4], since the 33-bit concatenation loses a bit of its zero field, so it reads 0 after the first core reset."
check  = "Not checked. The Yosys proof cannot pair error[4]. The equivalence checker on its synthesized netlist was inconclusive with registers free, since error[4] may power up at 1, and a run with both resets held for 16 ticks had not decided after 30 minutes. Only the argument stands."

[[answer]]
line   = "rtl/csr_axil.sv:320"
change = "28'd0 to (dropped)"
reason = "The four-bit error is zero-extended to the 32 bits of read_value."
check  = "Equivalence proof (make metal-eco-mutant-proofs)."
