Slice scan chains
=================

The slice's 5,467 scan flops are stitched into six chains on ``clk`` by ``flow/lpc_slice/stitch.tcl``, after
global placement and before legalization. The figures are from development builds on the RTL of the freeze
(347e525), recorded with commit 6cd01b4 and updated with d9a521f. The commits of the builds' scripts were
not recorded. The flops are cut into six horizontal bands of equal count, and
each chain runs east through the upper half of its band and back west through the lower half, snaking up
and down columns 2 um wide. Both ends of every chain then lie near the west edge, where the scan pins are
moved to the nearest free M4 track. Each scan port gets a BUFx4 beside its pin, and the tie cells that
held ``scan_out`` low are removed. ``build/lpc_slice/reports/chains.tsv`` lists each chain in shift order
(from ``scan_in`` to ``scan_out``) with the netlist's instance names.

::

    Chain 0: 911 flops, 1536 um between flops, from u_line_state/dirty_q\[312\]$_SDFFE_PN0P_ to u_line_state/valid_q\[314\]$_SDFFE_PN0P_
    Chain 4: 911 flops, 2079 um between flops, from req_fields_q\[19\]$_DFF_P_ to u_line_state/valid_q\[576\]$_SDFFE_PN0P_
    Chains: 5467 flops on 6 chains, 9511 um between flops

Chains 4 and 5 cover the columns and channels beside the SRAMs and cross between them, with 24 and 6 links
over 10 um (up to 86 um, counted on an earlier global placement). Chains 0 to 3 lie
in the bottom row and have none over 20 um. A Hilbert-curve order cut into six gave about the
same link length (9,558 um against 9,471 um, both estimated on that earlier placement) but left the chain
ends anywhere on the die, 1,026 um from the west edge in all against 60 um here.

The SI loads slowed a few paths (setup WNS +0.4 ps after global placement, -12.9 ps after stitching, with
ideal clocks). ``repair_timing -setup`` in the same stage brought it to +0.7 ps by resizing 18 cells, and
the legalized database reads +0.8 ps.

Chain check
-----------

``scripts/check_floorplan.tcl`` traces each chain from ``scan_in[c]`` through buffers to the next SI and on
from each QN, and fails unless there are six chains, none longer than 1,500 flops, each ends on its own
``scan_out[c]``, and every scan flop is on exactly one chain. On the placed database it passes::

    chain_count      pass  6 chains
    chain_length     pass  lengths 911 911 911 911 911 912, at most 1500
    chain_ports      pass  every chain from its scan_in to its scan_out
    chain_flops      pass  0 of 5467 scan flops on no chain

``tests/cases/slice_chains_bad.tcl`` joins chain 1 to chain 2, cuts chain 4 after 400 flops and removes
``scan_in[5]``. The check fails on it as intended::

    chain_count      FAIL  5 chains
    chain_length     FAIL  lengths 911 1822 0 911 400, at most 1500
    chain_ports      FAIL  chain 1 ends on scan_out[2], chain 2 reaches 0 stages after 0 flops, chain 4 reaches 0 stages after 400 flops
    chain_flops      FAIL  1423 of 5467 scan flops on no chain

The check reads the placed database only. The routed database's chains, with the hold buffers that the
later stages put on many SI paths, are not traced by it, and the shift itself is left to the scan
simulation.
