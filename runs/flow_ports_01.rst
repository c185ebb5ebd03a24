Port cells, mode nets and hold at the gather
============================================

Run ``flow_ports_01``: the partition from synthesis to the final database and
GDS (``make gds-prf_cluster``, 8 threads) at commit ``6fd2423``, with the
trials that led to it. Layout figures are the layout tool's own stage reports
(``build/prf_cluster/*.rpt``), setup at SS and hold at FF. The base is the
layout of ``layout_eco_07`` (``c44ea0d``), which sign-off read in
``layout_check_02``.

Port cells
----------

Sign-off failed ``electrical:port_buffers``::

  fail port_buffers: 3533 ports meet logic with no buffer or pad between

The trial with ``buffer_ports`` (``layout_eco_05``) cost 20 to 30 ps. That
command takes the smallest buffer, BUFx2 SLVT, which at SS with a 30 ps input
slew takes 27 ps into 3.4 fF and 53 ps into 16 fF, against 21 and 30 ps for a
BUFx6f. The repairs do not size such buffers. Each chain hop had two, and each
buffer is two stages. The input buffer stands at its pin and drives the whole
wire across the partition, up to 96 um on a hop that changes place (15.7 fF).
A repeat of that scheme with BUFx6f at inputs and BUFx4f at outputs, fixed at
their pins, still lost 29 ps at global route (``flow_ports_01a`` below). A
data hop of a first try with BUFx4f at both pins read at placement::

  port_in_xbar_w_data_in_622/Y (BUFx4f_ASAP7_75t_SL)   29.3
  _12203_/Y (OR2x6_ASAP7_75t_SL)                       53.3  (wire included)
  port_out_xbar_w_data_out_494/Y (BUFx4f_ASAP7_75t_SL) 22.4

Sign-off counts an inverter as a port cell, so ``flow/port_buffers.tcl`` now
spends stages only where the logic cannot take them. A gate of two ports
(the address compare and the gather's OR of pair 0) becomes a NAND2 with an
INVx4 at each input pin, which adds no stage. The data chain's OR2 becomes a
NOR2 with an INVx4 at the output pin, and its input gets a BUFx6f, which adds
two stages in place of four. An address pair that passes through unchanged
keeps its one buffer, a BUFx6f fixed midway between the pins, which is the
hop's repeater. Every other switching port gets a BUFx6f at its pin, and a
register at its output pin gets its buffer beside it. A pin over a macro gets
its cell beside the macro's inner side at the pin's height. Placed at the pin
itself, those cells crowded the macros' corners (145% at (1.1, 53.6) um)
and detailed routing had not closed after 13 minutes. The clock ports
(one cell each), the mode ports, tie outputs and unread inputs get none. The
cells are dont-touch and fixed, and threshold recovery leaves them.

The step made 268 gates of ports inverting, 1,537 gates to outputs inverting,
1,695 input and 390 output buffers and 243 feedthrough buffers. The placed
netlist was proved equal to the RTL (``make equiv-prf_cluster``).

.. list-table:: Trials (setup at SS, WNS in ps and TNS in ns)
   :header-rows: 1

   * - run
     - port cells
     - placed
     - tree
     - global route
     - final
   * - ``layout_eco_07``
     - none
     - -15.8 / -5.9
     - -18.9
     - -48.2 / -24.6
     - -44.3 / -20.6
   * - ``flow_ports_01a``
     - buffers at the pins
     - -35.9
     - -46.8
     - -77.9 / -87.0
     - stopped in detailed route
   * - ``flow_ports_01b``
     - inverting gates, data gate midway
     - -19.2 / -15.0
     - -29.6
     - overflow, failed
     - none
   * - ``flow_ports_01c``
     - inverting gates, cells at the pins
     - -30.2 / -26.3
     - -40.8
     - -86.2 / -61.1
     - stopped in detailed route
   * - ``flow_ports_01d``
     - as ``01c``, placed before global placement
     - -34.8 / -22.0
     - -50.3
     - -92.7 / -64.0
     - none
   * - ``flow_ports_01``
     - as ``01c``, cells beside the macros
     - -25.7 / -21.0
     - -26.3
     - -39.8 / -35.6
     - -52.9 / -35.4

The final design area is 6,691 um2 against 6,099, and the placed utilization
54.7% (limit 56%). Setup at SS ends 8.6 ps worse than the base, and TNS grows
by 15 ns, most of it on data hops and the own read data to the chain outputs.
At FF a data hop misses its 70 ps share by 2.2 ps
(``xbar_e_data_in[357]`` to ``xbar_e_data_out[229]``). The chain budgets are
left as they are.

Mode nets
---------

The functional mode holds ``test_mode``, ``scan_en`` and ``mbist_en`` at 0,
so repair skips their nets, and the inverted ``test_mode`` reached
``u_clock_mux.u_mux/A2`` at 408 ps and ``u_reset_sync.u_bypass/A2`` at 389 ps.
Placement now repairs these nets a second time with their case analysis
lifted. On the final layout the two pins read 62 and 7 ps, and ``test_mode``
itself at most 117 ps.

Hold at the gather
------------------

The layout tool read +2.1 ps at FF where sign-off read -8.5 ps from
``xbar_w_data_in[102]`` to ``u_gather.operand_n_q[102]``. Each cause was
timed by itself on the ``c44ea0d`` layout:

.. list-table:: The same path at FF (ps)
   :header-rows: 1

   * - session
     - path
     - worst hold
   * - as the flow ran: both corners, constraints before extraction
     - +3.3
     - +2.1
   * - the fast corner alone
     - +5.3
     - +4.1
   * - via resistance set on the cut layers as sign-off's extraction does
     - 
     - +4.1
   * - constraints read after extraction, fast corner alone
     - -0.8
     - -1.9
   * - the same, both corners
     - -1.6
     - -2.7
   * - sign-off's FF parasitics, constraints after them
     - -7.7
     - -7.7
   * - sign-off
     - -8.5
     - -8.5

Loading both corners made the estimate 2 ps harsher, not kinder. The port
delays refer to the register nearest the mean clock arrival, which the
constraints pick as they are read. The flow read them before any wire, and
picked a register whose clock arrives 6 ps after the one that sign-off picks
on the wires. The other 6 ps are the extraction: sign-off's is slower on the
clock branch to the gather (47.4 against 43.3 ps through
``clkbuf_2_1__f__03292_``), and setting the cut resistances changes nothing
in the layout tool's. Every stage now reads the constraints once the wires
are estimated or extracted, and the 8 ps hold margin of the functional
repairs, now given to the test-mode ECO as well (it was 0), covers the
extraction. The final layout reads hold +8.8 ps at FF, and +8.1 ps in shift
after the ECO. The gather ends gain from the port inverters as well:
``xbar_w_data_in[102]`` now reads +28.6 ps.

Sign-off timing
---------------

``signoff run signoff/prf_cluster.toml --only timing --out
build/signoff-flow/ports_01`` (``flow_check_01``) on the final layout of
``flow_ports_01``, 57 minutes::

  PASS  parasitics   3 of 3 items passed, 3407 s
  FAIL  electrical   25 of 27 items passed, 3408 s
          fail pending/port_buffers: nothing fails under the pending row prf_cluster:electrical:port_buffers: remove the row
          fail pending/slew/*/SS: nothing fails under the pending row prf_cluster:electrical:slew/*/SS: remove the row
  FAIL  slack        76 of 91 items passed, 3408 s
          fail pending/hold/*/*: nothing fails under the pending row prf_cluster:slack:hold/*/*: remove the row
          fail setup/func/SS: -0.05302 ns (at least 0), xbar_w_addr_in[8] to u_bank.gen_port[2].read_enable_q$_SDFF_PP0_/D; 191 of 6506 endpoints miss
          fail output_setup/func/SS: -0.04544 ns (at least 0), xbar_e_data_in[326] to xbar_e_data_out[198]; 1551 of 2170 endpoints miss
          fail output_setup/func/FF: -0.002472 ns (at least 0), xbar_e_data_in[326] to xbar_e_data_out[198]; 5 of 2170 endpoints miss
  PASS  corners      17 of 17 items passed, 3408 s

Every port now has its cell, the slew limit holds in every mode, and hold
passes everywhere. What fails electrical and hold is only the pending rows,
which must go. The worst ends of each session (``timing/MODE/CORNER/sta.tsv``):

.. list-table:: Sign-off sessions (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold FF
   * - func, bist
     - -53.0
     - -18.5
     - -2.5
     - +6.9
     - +7.6
   * - shift, capture
     - -45.4
     - -18.5
     - -2.5
     - +6.1
     - +7.2

Hold meets at every corner in every mode, against -8.5 ps (func) and -9.8 ps
(shift) at FF in ``layout_check_02``. The worst setup end is
``xbar_w_addr_in[8]`` to ``u_bank.gen_port[2].read_enable_q`` (-53.0 ps,
against -38.5 ps), and the worst chain hop ``xbar_e_data_in[326]`` to
``xbar_e_data_out[198]`` (-45.4 ps in shift). Own read data to a chain output
reads -22.2 ps at SS in func (-36.5 ps before). The highest slew at SS is
290 ps at ``u_issue.stage_fn[1][1]$_DFF_P_/D``, under the 320 ps limit in
every mode. Setup misses stay under their pending rows, but the chain hop
now also misses at FF (-2.5 ps, 5 endpoints), which the pending row does not
name.

Not checked
-----------

Only the timing group of sign-off ran. DRC, LVS, drop, equivalence of the
final netlist, the partition's views and the top with the new partition were
not run. The pending rows for ``port_buffers``, the slew pins and hold were left
as they are.
