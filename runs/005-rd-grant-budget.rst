005: rd_grant against its 188.6 ps budget
=========================================

The layout was rebuilt with the fixes of run 004 and the plan's port budgets,
and checked with ``--only structure,crossings,equiv,rtl,parasitics,slack,
electrical,clocks,power,ir``. Electrical, parasitics, equiv, crossings,
power (42.8 mW) and ir now pass. Setup misses at every corner, on paths from
one port only:

.. code-block:: text

   fail setup/func/SS: -0.17779 ns (at least 0), rd_grant to u_return_buf.load_has_data$_DFF_P_/D;
        23 of 47890 endpoints miss, by 1.342 ns in all
   fail setup/func/TT: -0.077472 ns (at least 0), rd_grant to u_return_buf.load_has_data$_DFF_P_/D
   fail setup/func/FF: -0.025925 ns (at least 0), rd_grant to u_return_buf.load_has_data$_DFF_P_/D

The flow's own extraction read -179.0 ps at the slow corner, within 2 ps of
sign-off. All 23 endpoints lie in the return buffer (``load_has_data``,
``freed_gray``, ``data_read``, ``meta_read``, ``rd_req``, ``rd_valid``).
``rd_grant`` arrives 458 ps after the mean clock and selects the next state
of these registers (``take ? after_* : head_*``). The worst path has the port
buffer (54 ps with its fanout), five inverters added by repair, six
gates and a buffer, about 330 ps, against 188.6 ps less uncertainty and setup.
Even ``rd_valid``, one gate behind the pin, misses by 22 ps, because the
capture registers sit 21 ps before the mean arrival.

The plan registers the ``fclk`` arbitration inputs at the pin for this
reason (Banksia-MCDP architecture plan, Port budgets); the RTL of the return
buffer uses ``rd_grant`` directly. No layout setting can close 178 ps here.
The repair of these paths also pushed the cell area from 16,473 to
17,307 um2.

================================  =========  =========
Final layout                      run 003    run 005
================================  =========  =========
fclk setup WNS, slow (ps)         37.1       -179.0
dclk setup WNS, slow (ps)         69.9       110.7
hold WNS, fast (ps)               7.2        9.3
router violations                 0          0
utilization                       67%        71%
================================  =========  =========

Clock figures on the run 005 layout (``make check-subch``, derates included):

=====  ======  ==============  ========
Clock  Corner  Insertion (ps)  Skew (ps)
=====  ======  ==============  ========
fclk   slow    187.8           42.7
fclk   fast    130.3           35.8
dclk   slow    211.3           40.8
dclk   fast    141.1           28.0
=====  ======  ==============  ========

The rtl check also fails on 720 registers of ``u_req_cdc.entry``, whose
write index is wider than the 48 entries need, and the structure check on 26
unread bits of ``cfg_wdata``; both are RTL matters.
