004: first whole sign-off run of the partition
==============================================

``signoff run signoff/mcdp_subch.toml`` ran on the layout of run 003 in 41
minutes; the machine's memory in use peaked near 30 GB. The layout had been
built against the earlier port budgets; the constraints moved to the plan's budgets
(arbitration inputs 458 ps, bus inputs 323 ps) while it ran. Verdict
``SIGNOFF FAIL``, 13 checks passed: placement, grid, routing, drc, lvs,
corners, clocks, sdc, constrained, exceptions, size, design and lock.

The layout's own faults:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:417380: ERROR: Cannot add cell
   `\scan_en_tree_0_0' because a signal with the same name was already created
   fail SS: 1004 of 101326 loaded nets have no or partial parasitics (unrouted or open?):
   scan_en_tree_0_0, scan_en_tree_0_1, ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: wr_tag[1], wr_tag[2], wr_tag[4]
   fail setup/func/SS: -0.11442 ns (at least 0), rd_grant to u_return_buf.load_has_data$_DFF_P_/D

- The scan enable tree gave each buffer and its output net the same name.
  Netlist readers refuse that, so structure, crossings, equiv, rtl, power,
  ir and the final gate simulation could not run, and the extraction did not
  match those nets to their wires. The tree now names its nets with a
  ``_net`` suffix.
- Setup repair had removed the port buffers from three late ``wr_tag`` paths.
  The port buffers are now kept (dont-touch) after ``buffer_ports``.
- The setup miss comes from ``rd_grant`` under the new budget (run 005).

The bench, coverage, mutants and the synthesized netlist's gate simulation
failed on the RTL and bench themselves, before any layout step.
