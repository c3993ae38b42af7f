# ------------------------------------------------------------------
# downham_dsp.crossings.toml     clock-domain crossings of downham_dsp
# ------------------------------------------------------------------

# The core and host domains meet only in the host interface: two
# asynchronous FIFOs with Gray-coded pointers and the FIFO clear
# handshake (doc/specification.rst, clocks). The two reset inputs are
# asynchronous. Included by the A0 and the A1 configurations.

[[crossing]]
scheme = "synchroniser"
from   = ["host_interface.inbound_fifo.write_gray", "host_interface.inbound_fifo.read_gray",
          "host_interface.outbound_fifo.write_gray", "host_interface.outbound_fifo.read_gray",
          "host_interface.inbound_fifo.write_binary[3]", "host_interface.inbound_fifo.read_binary[3]",
          "host_interface.outbound_fifo.write_binary[3]", "host_interface.outbound_fifo.read_binary[3]",
          "host_interface.core_side.stop", "host_interface.core_side.done",
          "host_interface.host_side.stop", "host_interface.host_side.done"]
reason = "FIFO pointers cross Gray-coded, each bit through a two-stage synchronizer; synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count, so that bit leaves from the binary register. The clear handshake state {stop, done} changes one bit a step and crosses through a two-stage synchronizer of its own."

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset_synchronizer.capture", "power_on_reset_synchronizer.capture"]
modes  = ["func"]
reason = "Asynchronous reset input: asserts at once and is released through the core reset synchronizer; the power-on synchronizer holds both domains until both resets are released."

[[crossing]]
scheme = "reset"
from   = ["host_rst_n"]
to     = ["host_reset_synchronizer.capture", "power_on_reset_synchronizer.capture"]
modes  = ["func"]
reason = "Asynchronous reset input: asserts at once and is released through the host reset synchronizer; the power-on synchronizer holds both domains until both resets are released."

[[crossing]]
scheme = "qualified"
from   = ["host_interface.inbound_fifo.words", "host_interface.outbound_fifo.words"]
reason = "FIFO storage: the reading side takes a word only at an address below the synchronized Gray write pointer, and the writing side reuses it only after the synchronized read pointer has passed it."
