Power measurement of release 1.1
================================

The cluster reads 247.0 mW in sign-off's power check of release 1.1 (commit 94f8c3e, revision A, corner
TT, mode func, the bench's sustained workload ``test=workload`` with ``clk`` at 0.943 ns), and revision
B reads 247.1 mW. This record splits those figures by level, module, kind and clock. The design is
unchanged.

Reports read
------------

The tables come from copies of the release 1.1 sign-off runs of ``wleq_lane``, ``wleq_update``,
``wleq_cluster`` and ``wleq_cluster-eco``. Of each run they read ``report.json`` (the power figures and
the power check's notes), ``power/instances.tsv`` (sign-off's power per leaf instance),
``activity/activity.tcl`` (toggle rate and duty per pin, from a simulation without cell delays of the
final netlist on the workload) and the final netlist. The clock-pin runs also read ``power/power.tcl``,
``power/ports.sdc``, the macro views ``power/macro*.lib``, ``layout/final.odb`` and
``parasitics/TT.spef``.

Revision B's netlist was taken from the final folder of revision B's change, and the script accepted it only after it found the same
18,765 instances with the same cells as in revision B's ``instances.tsv`` (fill, tap and decap cells
are in the layout only). The per-macro figure that sign-off adds to each register file (2.5 mW for
``fakeregfile_64x64``, 3.0 mW for ``fakeregfile_128x64``) is read from ``[power] macro_mw`` of the
level's limits, and what it leaves of each macro group matched the partitions' figures in the notes
to their rounding (0.010 mW at the top).

Making the tables
-----------------

``make power-tables`` runs ``scripts/power_tables.py`` on ``build/signoff/{wleq_lane,wleq_update,
wleq_cluster,wleq_cluster-eco}`` with the final netlists under ``build/`` and writes
``build/checks/power_tables.rst``. The tables below came from the script run directly on copies of the four sign-off folders, with
the final netlists of revision A's three levels and of revision B's top. It took 87 s, most of it in the four clock-pin runs side by side. The script keeps those runs in
``--clock-pins-dir`` and reuses them until a sign-off run is newer, and you force them with
``--rerun``. It stops
with a one-line reason and a non-zero exit code on a missing folder, file or figure, a line of a report
that it cannot parse, a power note it does not know, a cell it cannot classify, a netlist whose
instances differ from the report's, and on any total that does not add up to sign-off's within 0.05 mW.
On a copy of ``wleq_lane`` whose ``instances.tsv`` was cut after 2,000,000 bytes it gave::

  power_tables: reading /tmp/measure/bad/wleq_lane/report.json
  power_tables: wleq_lane: reading /tmp/measure/bad/wleq_lane/power/instances.tsv
  power_tables: FAIL, /tmp/measure/bad/wleq_lane/power/instances.tsv:30106: unparsed line: _24785_	NOR2x1_ASAP7_75t_R	5.7489398130883274e-8	1.189

with exit code 1, and with one cell renamed to ``DECAPZx10_ASAP7_75t_Q``::

  power_tables: FAIL, /tmp/measure/bad/wleq_lane/power/instances.tsv:5: cell DECAPZx10_ASAP7_75t_Q cannot be classified

``make power-tables`` itself was run once with ``BUILD`` and ``ECO_BUILD`` set to a folder of links to
the same copies, and wrote the same tables.

Flops' clock pins
~~~~~~~~~~~~~~~~~

Sign-off's power gives no split between a flop's clock pin and the rest of its power, so that split is
the project's own estimate. ``scripts/power_clock_pins.tcl`` runs in openroad with the inputs of
sign-off's power check (its Liberty list, the final layout, the TT parasitics, ``ports.sdc`` and the
activity file) and records each leaf instance's power. It then sets the toggle rate of every pin and
input port that is not on a net marked ``CLOCK`` in the layout to zero, keeping its duty, and records
the power again. What a flop draws in the second pass is the internal power of its clock pin, and what
a register file draws is that of ``rclk`` and ``wclk``. The first pass repeated sign-off's instance
totals to the microwatt (33.062, 34.132, 19.614 and 19.747 mW), and the clock tree buffers drew the
same in both passes, so no clock net was stopped. Sign-off's power run defines no clock, so the clock
nets are taken from the layout's marking. The router that the flow runs refuses sign-off's layout
database, whose schema is older than the one it reads, so the target calls openroad
(``POWER_TABLES_EXE``).

Reading the tables
~~~~~~~~~~~~~~~~~~

A level's own power leaves out its partitions, which count with their own runs at the top. In "by
module", the cells of the synthesized logic have flat names (``_12345_``) and fall into ``(glue)``,
so a module's row holds its registers and named cells only. ``(top module)`` holds the named cells
and registers of the level's own module. Repair buffers are the flow's ``rebuffer``, ``input``,
``output``, ``load_slew``, ``wire``, ``max_length``, ``remap``, ``split`` and ``portbuf_`` cells, hold
buffers its ``holdN`` cells, and clock tree buffers every buffer and inverter that the netlist shows
between a clock root and a flop, clock gate, register file or partition, with every ``clkbuf_*``.

A flop is gated when the netlist shows an ICG on its clock path (through buffers and inverters only).
"Clock on" is the ICG's ``GCLK`` toggle rate over that of ``clk`` (2.12089e9 per second).
"Changes" of a flop is its output toggle rate over half its ``CLK`` toggle rate, the share of the
cycles in which its clock runs that change its value. A group's mean and max are taken over its flops.
The free-running registers are the flops with no ICG on their clock, grouped by register name with the
bit indices taken off, and the table lists the groups whose mean is below 0.1. A register file's
``ren_in`` and ``wen_in`` duty is the share of cycles in which it is enabled.

What dominates
--------------

The register files take 195.7 mW of the cluster's 247.0, or 79 %. Of that, 131.2 mW is the Liberty
internal power of their ``rclk`` and ``wclk`` pins, 5.705 mW per macro on each of the 23 macros
(1.345 pJ per edge at 2.12089e9 edges per second on each pin), which the kit's view charges on every
edge whatever ``ren_in`` and ``wen_in`` are. Sign-off's fixed figure adds 61.0 mW, and the rest of their
Liberty power is 3.5 mW. The enables are mostly low. The lanes' register files read in 47 % of cycles and
write in 0.5 %, and four of the five in ``wleq_update`` (``u_capture`` and ``u_err_park``) are enabled
in under 1 % of cycles, while ``u_power.u_ram`` and the top's ``u_park`` memories are enabled in 93 %.

The logic takes the other 51.3 mW. The flops' clock pins (13.6 mW) and the clock tree (9.1 mW) make
22.6 mW of it, against 7.7 mW for the rest of the flops' power. The repair buffers take 6.2 mW, 2.8 mW
of it at the top, the hold buffers 1.0 mW and the ICGs 0.1 mW. The four lanes carry 172.2 mW of the
total, 91.3 mW of it in their register files' clock pins and 40.0 mW in the fixed figure.

Of the clock gating, the lanes' filter gates (``u_filter.gen_column[*].u_cmul.u_gate_*``) let the
clock through in 92.6 % of cycles, and their flops change in 28 to 42 % of those. The gates of the
update's ``u_power`` are also on in 92.6 % of cycles. The free-running registers that mostly hold are
200 flops per lane, 345 in ``wleq_update`` and 943 at the top, whose clock pins draw 0.24, 0.44 and
1.10 mW. In revision B the gradient gates at the top (``g_grad[*].u_grad_gate``) are on in 1.9 % of
cycles against 0.7 % in revision A, and the top's power is 0.13 mW higher.

Tables
------

Summary, one copy of each level and the cluster with every copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ========= =========== ============ ================ ====================== ==========================
mW                              wleq_lane wleq_update wleq_cluster wleq_cluster-eco cluster (wleq_cluster) cluster (wleq_cluster-eco)
=============================== ========= =========== ============ ================ ====================== ==========================
register files' clock pins         22.821      28.526       11.410           11.410                131.219                    131.219
register files, rest of Liberty     0.635       0.653        0.290            0.291                  3.483                      3.484
register files' fixed figure       10.000      15.000        6.000            6.000                 61.000                     61.000
clock tree buffers                  1.647       1.043        1.439            1.444                  9.072                      9.076
clock gates (ICG)                   0.028       0.018        0.011            0.011                  0.141                      0.141
flops' clock pins                   2.513       1.482        2.018            2.025                 13.551                     13.558
flops, rest                         1.514       0.856        0.839            0.865                  7.749                      7.775
hold buffers                        0.106       0.353        0.198            0.198                  0.975                      0.976
repair buffers                      0.761       0.273        2.843            2.930                  6.159                      6.246
other logic                         3.038       0.929        0.565            0.571                 13.645                     13.651
total                              43.062      49.132       25.614           25.747                246.994                    247.126
=============================== ========= =========== ============ ================ ====================== ==========================

Power by group, as sign-off reports it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========= =========== ============ ================
group (mW)    wleq_lane wleq_update wleq_cluster wleq_cluster-eco
============= ========= =========== ============ ================
clock             1.675       1.061        1.456            1.461
sequential        4.026       2.338        2.857            2.891
combinational     3.905       1.554        3.600            3.694
macro            33.456      44.179      239.080          239.081
total            43.062      49.132      246.994          247.126
============= ========= =========== ============ ================

Power by kind
~~~~~~~~~~~~~

============================ ========= =========== ============ ================
kind (mW)                    wleq_lane wleq_update wleq_cluster wleq_cluster-eco
============================ ========= =========== ============ ================
internal                        28.596      31.637       16.001           16.064
switching                        3.926       1.829        3.341            3.411
leakage                          0.540       0.666        0.271            0.271
register files, fixed figure    10.000      15.000        6.000            6.000
partitions, their own runs       0.000       0.000      221.380          221.380
total                           43.062      49.132      246.994          247.126
============================ ========= =========== ============ ================

Cluster total of wleq_cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ====== ===== ======================== ====================== ======== ===============
level        copies logic register files (Liberty) register files (fixed) one copy all copies (mW)
============ ====== ===== ======================== ====================== ======== ===============
wleq_cluster      1 7.914                   11.700                  6.000   25.614          25.614
wleq_lane         4 9.606                   23.456                 10.000   43.062         172.248
wleq_update       1 4.953                   29.179                 15.000   49.132          49.132
cluster                                                                                    246.994
============ ====== ===== ======================== ====================== ======== ===============

Cluster total of wleq_cluster-eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ====== ===== ======================== ====================== ======== ===============
level            copies logic register files (Liberty) register files (fixed) one copy all copies (mW)
================ ====== ===== ======================== ====================== ======== ===============
wleq_cluster-eco      1 8.045                   11.701                  6.000   25.747          25.747
wleq_lane             4 9.606                   23.456                 10.000   43.062         172.248
wleq_update           1 4.953                   29.179                 15.000   49.132          49.132
cluster                                                                                        247.126
================ ====== ===== ======================== ====================== ======== ===============

wleq_lane by module
~~~~~~~~~~~~~~~~~~~

============================= ========= ======== ========= ======= ==========
part of wleq_lane             instances internal switching leakage total (mW)
============================= ========= ======== ========= ======= ==========
register files (Liberty)              4   22.847     0.093   0.516     23.456
(glue)                            11844    1.368     1.655   0.014      3.038
u_filter.gen_column[*]             1449    2.363     0.445   0.005      2.814
clock tree buffers                  302    0.639     1.007   0.001      1.647
u_filter                            624    0.717     0.067   0.000      0.785
repair buffers                     2074    0.148     0.609   0.003      0.761
(top module)                        249    0.311     0.010   0.000      0.321
hold buffers                       1930    0.081     0.024   0.000      0.106
u_ctrl                               49    0.071     0.004   0.000      0.075
u_tap_update                        263    0.029     0.000   0.000      0.029
clock gates (ICG)                    21    0.018     0.010   0.000      0.028
u_tap_update.gen_row[*]             512    0.003     0.000   0.000      0.003
tie cells                           256    0.000     0.000   0.000      0.000
fill, tap and decap               23047    0.000     0.000   0.000      0.000
register files (fixed figure)         4                                10.000
total                             42624                                43.062
============================= ========= ======== ========= ======= ==========

wleq_update by module
~~~~~~~~~~~~~~~~~~~~~

============================= ========= ======== ========= ======= ==========
part of wleq_update           instances internal switching leakage total (mW)
============================= ========= ======== ========= ======= ==========
register files (Liberty)              5   28.527     0.007   0.644     29.179
u_power                             665    1.109     0.183   0.001      1.293
clock tree buffers                  294    0.358     0.684   0.001      1.043
(glue)                            11909    0.392     0.523   0.014      0.929
(top module)                        265    0.456     0.073   0.000      0.529
hold buffers                       2343    0.211     0.142   0.000      0.353
repair buffers                     1668    0.083     0.189   0.001      0.273
u_gradient                          661    0.227     0.004   0.000      0.232
u_gradient.gen_product[*]          1281    0.083     0.016   0.004      0.103
u_update_req                         75    0.095     0.001   0.000      0.096
u_capture                            78    0.050     0.000   0.000      0.050
u_capture.gen_stage[*]              330    0.018     0.001   0.000      0.019
clock gates (ICG)                    27    0.014     0.004   0.000      0.018
u_err_park                           12    0.015     0.000   0.000      0.015
tie cells                           416    0.000     0.000   0.000      0.000
fill, tap and decap               25842    0.000     0.000   0.000      0.000
register files (fixed figure)         5                                15.000
total                             45871                                49.132
============================= ========= ======== ========= ======= ==========

wleq_cluster by module
~~~~~~~~~~~~~~~~~~~~~~

============================= ========= ======== ========= ======= ==========
part of wleq_cluster          instances internal switching leakage total (mW)
============================= ========= ======== ========= ======= ==========
register files (Liberty)              2   11.414     0.028   0.258     11.700
repair buffers                     7921    0.980     1.853   0.010      2.843
clock tree buffers                  314    0.589     0.850   0.001      1.439
(glue)                             5965    0.203     0.354   0.002      0.559
u_dispatch                          390    0.511     0.017   0.000      0.528
u_pair_bus                          235    0.408     0.043   0.000      0.452
u_merge                             222    0.399     0.049   0.000      0.447
u_park                              257    0.308     0.002   0.000      0.311
u_pair_bus.g_lane[*]                432    0.260     0.023   0.000      0.283
u_axi_regs                          241    0.248     0.000   0.000      0.248
u_bin_input                         123    0.222     0.025   0.000      0.246
u_merge.g_channel[*]                432    0.220     0.021   0.000      0.241
hold buffers                       1249    0.128     0.070   0.000      0.198
u_dispatch.g_grant[*]                28    0.039     0.002   0.000      0.041
spares                              161    0.018     0.000   0.000      0.018
u_clocks                              9    0.012     0.002   0.000      0.014
g_grad[*]                           548    0.012     0.001   0.000      0.013
(top module)                          9    0.012     0.000   0.000      0.012
clock gates (ICG)                    13    0.010     0.002   0.000      0.011
u_core_reset_sync                     4    0.005     0.000   0.000      0.005
u_axi_reset_sync                      4    0.004     0.000   0.000      0.004
tie cells                           201    0.000     0.000   0.000      0.000
fill, tap and decap               54485    0.000     0.000   0.000      0.000
partitions                            5    0.000     0.000   0.000      0.000
register files (fixed figure)         2                                 6.000
partitions (their own runs)                                           221.380
total                             73250                               246.994
============================= ========= ======== ========= ======= ==========

wleq_cluster-eco by module
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ========= ======== ========= ======= ==========
part of wleq_cluster-eco      instances internal switching leakage total (mW)
============================= ========= ======== ========= ======= ==========
register files (Liberty)              2   11.415     0.028   0.258     11.701
repair buffers                     7921    1.010     1.910   0.010      2.930
clock tree buffers                  314    0.591     0.853   0.001      1.444
(glue)                             5965    0.203     0.359   0.002      0.564
u_dispatch                          390    0.511     0.017   0.000      0.528
u_pair_bus                          235    0.409     0.044   0.000      0.453
u_merge                             222    0.402     0.050   0.000      0.452
u_park                              257    0.308     0.002   0.000      0.311
u_pair_bus.g_lane[*]                432    0.261     0.023   0.000      0.284
u_axi_regs                          241    0.247     0.000   0.000      0.247
u_bin_input                         123    0.222     0.025   0.000      0.246
u_merge.g_channel[*]                432    0.220     0.021   0.000      0.241
hold buffers                       1249    0.128     0.070   0.000      0.198
u_dispatch.g_grant[*]                28    0.041     0.003   0.000      0.044
g_grad[*]                           548    0.032     0.003   0.000      0.035
spares                              161    0.019     0.001   0.000      0.020
u_clocks                              9    0.012     0.002   0.000      0.014
(top module)                          9    0.012     0.000   0.000      0.012
clock gates (ICG)                    13    0.010     0.002   0.000      0.011
u_core_reset_sync                     4    0.005     0.000   0.000      0.005
u_axi_reset_sync                      4    0.004     0.000   0.000      0.004
tie cells                           201    0.000     0.000   0.000      0.000
fill, tap and decap               54485    0.000     0.000   0.000      0.000
partitions                            5    0.000     0.000   0.000      0.000
register files (fixed figure)         2                                 6.000
partitions (their own runs)                                           221.380
total                             73250                               247.126
============================= ========= ======== ========= ======= ==========

Clock pins
~~~~~~~~~~

================ ===== ===== ============ ================= =========== ========== ======================== =========== ===============================
level            flops gated flops' power flops' clock pins flops' rest clock tree clock tree, clocks alone clock gates register files' clock pins (mW)
================ ===== ===== ============ ================= =========== ========== ======================== =========== ===============================
wleq_lane         3146  2649        4.026             2.513       1.514      1.647                    1.647       0.028                          22.821
wleq_update       3367  2747        2.338             1.482       0.856      1.043                    1.043       0.018                          28.526
wleq_cluster      2937  1520        2.857             2.018       0.839      1.439                    1.439       0.011                          11.410
wleq_cluster-eco  2937  1520        2.891             2.025       0.865      1.444                    1.444       0.011                          11.410
================ ===== ===== ============ ================= =========== ========== ======================== =========== ===============================

wleq_lane: gated register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ===== ======== ============= ============ ===============
clock gate of wleq_lane                flops clock on changes, mean changes, max clock pins (mW)
====================================== ===== ======== ============= ============ ===============
u_filter.gen_column[0].u_cmul.u_gate_1   116    0.926         0.279        0.523           0.135
u_filter.gen_column[0].u_cmul.u_gate_2   184    0.926         0.391        0.497           0.202
u_filter.gen_column[0].u_cmul.u_gate_3    60    0.926         0.419        0.468           0.067
u_filter.gen_column[1].u_cmul.u_gate_1   116    0.926         0.278        0.477           0.134
u_filter.gen_column[1].u_cmul.u_gate_2   184    0.926         0.387        0.459           0.202
u_filter.gen_column[1].u_cmul.u_gate_3    60    0.926         0.411        0.459           0.066
u_filter.gen_column[2].u_cmul.u_gate_1   116    0.926         0.281        0.489           0.135
u_filter.gen_column[2].u_cmul.u_gate_2   184    0.926         0.393        0.466           0.202
u_filter.gen_column[2].u_cmul.u_gate_3    60    0.926         0.416        0.463           0.067
u_filter.gen_column[3].u_cmul.u_gate_1   116    0.926         0.276        0.517           0.134
u_filter.gen_column[3].u_cmul.u_gate_2   184    0.926         0.388        0.477           0.202
u_filter.gen_column[3].u_cmul.u_gate_3    60    0.926         0.423        0.477           0.066
u_filter.u_hold_gate                     256    0.695         0.267        0.582           0.210
u_filter.u_input_gate                    116    0.232         0.465        1.000           0.032
u_filter.u_meta_gate                      12    0.232         0.166        1.000           0.003
u_filter.u_sum_gate                       51    0.926         0.468        0.509           0.058
u_tap_update.gen_row[0].u_row_gate       128    0.002         0.494        0.609           0.000
u_tap_update.gen_row[1].u_row_gate       128    0.002         0.464        0.632           0.000
u_tap_update.gen_row[2].u_row_gate       128    0.002         0.471        0.586           0.000
u_tap_update.gen_row[3].u_row_gate       128    0.002         0.494        0.609           0.000
u_tap_update.u_data_gate                 262    0.005         0.364        0.992           0.002
====================================== ===== ======== ============= ============ ===============

wleq_update: gated register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ===== ======== ============= ============ ===============
clock gate of wleq_update                 flops clock on changes, mean changes, max clock pins (mW)
========================================= ===== ======== ============= ============ ===============
u_capture.gen_stage[1].u_gate               103    0.008         0.479        0.997           0.001
u_capture.gen_stage[2].u_gate                55    0.008         0.470        0.997           0.001
u_capture.gen_stage[3].u_gate                55    0.008         0.470        0.997           0.001
u_capture.gen_stage[4].u_gate                55    0.008         0.470        0.997           0.001
u_capture.gen_stage[5].u_gate                55    0.008         0.470        0.997           0.001
u_capture.gen_stage[6].u_gate                55    0.008         0.470        0.997           0.001
u_gradient.gen_product[0].u_cmul.u_gate_1   104    0.028         0.317        0.536           0.004
u_gradient.gen_product[0].u_cmul.u_gate_2   160    0.028         0.482        0.534           0.005
u_gradient.gen_product[0].u_cmul.u_gate_3    54    0.028         0.496        0.527           0.002
u_gradient.gen_product[1].u_cmul.u_gate_1   104    0.028         0.317        0.536           0.004
u_gradient.gen_product[1].u_cmul.u_gate_2   160    0.028         0.484        0.532           0.005
u_gradient.gen_product[1].u_cmul.u_gate_3    54    0.028         0.494        0.526           0.002
u_gradient.gen_product[2].u_cmul.u_gate_1   104    0.028         0.317        0.536           0.004
u_gradient.gen_product[2].u_cmul.u_gate_2   160    0.028         0.484        0.535           0.005
u_gradient.gen_product[2].u_cmul.u_gate_3    54    0.028         0.496        0.528           0.002
u_gradient.gen_product[3].u_cmul.u_gate_1   104    0.028         0.316        0.536           0.004
u_gradient.gen_product[3].u_cmul.u_gate_2   160    0.028         0.483        0.539           0.005
u_gradient.gen_product[3].u_cmul.u_gate_3    54    0.028         0.500        0.532           0.002
u_gradient.u_gate_error                     104    0.035         0.253        0.429           0.004
u_gradient.u_gate_load                      126    0.007         0.476        0.997           0.001
u_gradient.u_gate_prepare                    26    0.007         0.496        0.546           0.000
u_gradient.u_gate_scale                     248    0.028         0.510        0.537           0.008
u_power.u_gate_1                            272    0.926         0.417        0.509           0.301
u_power.u_gate_2                            176    0.926         0.396        0.509           0.199
u_power.u_gate_3                             96    0.926         0.410        0.515           0.107
u_power.u_gate_4                             16    0.926         0.387        0.527           0.018
u_power.u_gate_5                             33    0.926         0.398        0.525           0.037
========================================= ===== ======== ============= ============ ===============

wleq_cluster: gated register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ===== ======== ============= ============ ===============
clock gate of wleq_cluster          flops clock on changes, mean changes, max clock pins (mW)
=================================== ===== ======== ============= ============ ===============
g_grad[0].u_grad_gate                 137    0.007         0.492        0.997           0.001
g_grad[1].u_grad_gate                 137    0.007         0.490        0.997           0.001
g_grad[2].u_grad_gate                 137    0.007         0.489        0.997           0.001
g_grad[3].u_grad_gate                 137    0.007         0.474        0.997           0.001
u_merge.g_channel[0].u_channel_gate   108    0.232         0.463        1.000           0.030
u_merge.g_channel[1].u_channel_gate   108    0.232         0.462        1.000           0.030
u_merge.g_channel[2].u_channel_gate   108    0.232         0.463        1.000           0.029
u_merge.g_channel[3].u_channel_gate   108    0.232         0.461        1.000           0.029
u_pair_bus.g_lane[0].u_lane_gate      108    0.232         0.463        1.000           0.029
u_pair_bus.g_lane[1].u_lane_gate      108    0.232         0.462        1.000           0.030
u_pair_bus.g_lane[2].u_lane_gate      108    0.232         0.464        1.000           0.029
u_pair_bus.g_lane[3].u_lane_gate      108    0.232         0.461        1.000           0.029
u_pair_bus.u_update_gate              108    0.926         0.464        1.000           0.118
=================================== ===== ======== ============= ============ ===============

wleq_cluster-eco: gated register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ===== ======== ============= ============ ===============
clock gate of wleq_cluster-eco      flops clock on changes, mean changes, max clock pins (mW)
=================================== ===== ======== ============= ============ ===============
g_grad[0].u_grad_gate                 137    0.019         0.490        0.999           0.003
g_grad[1].u_grad_gate                 137    0.019         0.490        0.999           0.003
g_grad[2].u_grad_gate                 137    0.019         0.490        0.999           0.003
g_grad[3].u_grad_gate                 137    0.019         0.476        0.999           0.003
u_merge.g_channel[0].u_channel_gate   108    0.232         0.463        1.000           0.030
u_merge.g_channel[1].u_channel_gate   108    0.232         0.461        1.000           0.030
u_merge.g_channel[2].u_channel_gate   108    0.232         0.463        1.000           0.029
u_merge.g_channel[3].u_channel_gate   108    0.232         0.461        1.000           0.029
u_pair_bus.g_lane[0].u_lane_gate      108    0.232         0.463        1.000           0.029
u_pair_bus.g_lane[1].u_lane_gate      108    0.232         0.462        1.000           0.030
u_pair_bus.g_lane[2].u_lane_gate      108    0.232         0.464        1.000           0.029
u_pair_bus.g_lane[3].u_lane_gate      108    0.232         0.461        1.000           0.029
u_pair_bus.u_update_gate              108    0.926         0.466        0.982           0.118
=================================== ===== ======== ============= ============ ===============

wleq_lane: free-running registers that mostly hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== ===== ============= ============ ===============
register of wleq_lane                 flops changes, mean changes, max clock pins (mW)
===================================== ===== ============= ============ ===============
grad_data_q                             128         0.004        0.004           0.150
u_ctrl.init_count                         7         0.000        0.001           0.009
pair_index_q                              7         0.064        0.232           0.008
u_ctrl.op_slot_4                          5         0.090        0.232           0.006
u_ctrl.op_slot_7                          5         0.090        0.232           0.006
u_ctrl.op_slot_5                          5         0.090        0.232           0.006
u_ctrl.op_slot_6                          5         0.090        0.232           0.006
op_slot                                   5         0.090        0.232           0.006
u_ctrl.op_slot_3                          5         0.090        0.232           0.006
u_filter.gen_column[*].u_cmul.valid_2     4         0.014        0.014           0.005
u_filter.gen_column[*].u_cmul.valid_1     4         0.014        0.014           0.005
pair_block_tag_q                          4         0.003        0.007           0.005
grad_lane_q                               2         0.000        0.000           0.003
grad_row_q                                2         0.005        0.007           0.003
u_ctrl.op_kind_7                          1         0.014        0.014           0.002
11 other registers                       11                                      0.011
all of them                             200                                      0.238
===================================== ===== ============= ============ ===============

wleq_update: free-running registers that mostly hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ===== ============= ============ ===============
register of wleq_update        flops changes, mean changes, max clock pins (mW)
============================== ===== ============= ============ ===============
u_gradient.grad_data             128         0.017        0.019           0.164
u_update_req.spacing_minus_one    16         0.000        0.000           0.021
update_spacing_q                  16         0.000        0.000           0.021
nominal_power_q                   16         0.000        0.000           0.021
u_power.sweep_count                8         0.001        0.003           0.010
u_update_req.upd_req_pair          7         0.007        0.007           0.009
u_capture.stored_count             7         0.002        0.008           0.009
u_err_park.count                   7         0.002        0.008           0.009
u_update_req.pair                  7         0.002        0.007           0.008
u_update_req.read_pair             7         0.002        0.007           0.008
load_pair                          7         0.002        0.007           0.008
u_update_req.read_address_a        7         0.006        0.007           0.008
u_update_req.read_address_b        7         0.006        0.007           0.008
u_gradient.shift                   6         0.001        0.003           0.008
u_capture.store_delay              6         0.000        0.000           0.008
49 other registers                93                                      0.110
all of them                      345                                      0.437
============================== ===== ============= ============ ===============

wleq_cluster: free-running registers that mostly hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ============= ============ ===============
register of wleq_cluster     flops changes, mean changes, max clock pins (mW)
============================ ===== ============= ============ ===============
u_park.held_a_q                128         0.014        0.014           0.151
u_park.held_b_q                128         0.014        0.014           0.151
u_axi_regs.counter_q           112         0.000        0.007           0.141
u_dispatch.entry_count_q        96         0.019        0.058           0.120
u_dispatch.entry_tag_q          64         0.001        0.002           0.078
u_dispatch.entry_seq_q          48         0.001        0.002           0.060
u_axi_regs.core_read_q          32         0.000        0.007           0.040
u_dispatch.pending_count_q      28         0.086        0.355           0.034
u_dispatch.head_index_q         24         0.075        0.232           0.028
u_dispatch.g_grant[*].slot_q    20         0.090        0.232           0.023
u_dispatch.entry_half_q         16         0.000        0.000           0.020
u_axi_regs.rdata_q              32         0.000        0.001           0.020
u_dispatch.entry_closed_q       16         0.004        0.004           0.020
u_dispatch.read_pointer_q       12         0.004        0.007           0.017
u_dispatch.write_pointer_q      12         0.004        0.007           0.016
73 other registers             175                                      0.169
all of them                    943                                      1.102
============================ ===== ============= ============ ===============

wleq_cluster-eco: free-running registers that mostly hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ============= ============ ===============
register of wleq_cluster-eco flops changes, mean changes, max clock pins (mW)
============================ ===== ============= ============ ===============
u_park.held_b_q                128         0.014        0.014           0.151
u_park.held_a_q                128         0.014        0.014           0.151
u_axi_regs.counter_q           112         0.000        0.019           0.141
u_dispatch.entry_count_q        96         0.019        0.058           0.120
u_dispatch.entry_tag_q          64         0.001        0.002           0.078
u_dispatch.entry_seq_q          48         0.001        0.002           0.060
u_axi_regs.core_read_q          32         0.001        0.019           0.040
u_dispatch.pending_count_q      28         0.089        0.357           0.034
u_dispatch.head_index_q         24         0.075        0.232           0.028
u_dispatch.entry_half_q         16         0.000        0.000           0.020
u_axi_regs.rdata_q              32         0.000        0.001           0.020
u_dispatch.entry_closed_q       16         0.004        0.004           0.020
u_dispatch.read_pointer_q       12         0.004        0.007           0.017
u_dispatch.write_pointer_q      12         0.004        0.007           0.016
u_axi_regs.update_spacing_q     16         0.000        0.000           0.010
71 other registers             158                                      0.158
all of them                    922                                      1.076
============================ ===== ============= ============ ===============

Register files
~~~~~~~~~~~~~~

========================================= ================== =========== =========== ========== ======= =================
register file                             cell               ren_in duty wen_in duty clock pins Liberty fixed figure (mW)
========================================= ================== =========== =========== ========== ======= =================
wleq_lane gen_bank[0].u_bank.u_macro       fakeregfile_64x64       0.467       0.005      5.705   5.863             2.500
wleq_lane gen_bank[1].u_bank.u_macro       fakeregfile_64x64       0.467       0.005      5.705   5.863             2.500
wleq_lane gen_bank[2].u_bank.u_macro       fakeregfile_64x64       0.467       0.005      5.705   5.868             2.500
wleq_lane gen_bank[3].u_bank.u_macro       fakeregfile_64x64       0.467       0.005      5.705   5.863             2.500
wleq_update u_capture.u_ram_lower.u_macro fakeregfile_128x64       0.007       0.008      5.705   5.834             3.000
wleq_update u_capture.u_ram_upper.u_macro fakeregfile_128x64       0.007       0.008      5.705   5.834             3.000
wleq_update u_err_park.u_ram_a.u_macro    fakeregfile_128x64       0.007       0.008      5.705   5.834             3.000
wleq_update u_err_park.u_ram_b.u_macro    fakeregfile_128x64       0.007       0.008      5.705   5.835             3.000
wleq_update u_power.u_ram.u_macro         fakeregfile_128x64       0.926       0.929      5.705   5.841             3.000
wleq_cluster u_park.u_park_a.u_macro      fakeregfile_128x64       0.926       0.926      5.705   5.846             3.000
wleq_cluster u_park.u_park_b.u_macro      fakeregfile_128x64       0.926       0.926      5.705   5.855             3.000
wleq_cluster-eco u_park.u_park_a.u_macro  fakeregfile_128x64       0.926       0.926      5.705   5.846             3.000
wleq_cluster-eco u_park.u_park_b.u_macro  fakeregfile_128x64       0.926       0.926      5.705   5.855             3.000
========================================= ================== =========== =========== ========== ======= =================

Where the reduction comes from
------------------------------

The target is 222.3 mW, 24.7 mW below release 1.1. The tables put 131.2 mW of the 247.0 mW in the
register files' clock pins, which the kit's view charges 2.853 mW each (1.345 pJ per edge) whether or
not the port is enabled, against 51.3 mW for all the logic together. The reduction is therefore taken
from the register files' clocks: a clock gate in front of each port (``rclk`` and ``wclk``), enabled by
that port's own enable, so that a pin sees edges only in the cycles that read or write. A gated pin
then draws about its duty times 2.853 mW.

======================================== ====== ====== ======== ======== =================
Register files                           copies ren_in wen_in   saved    saved, all copies
======================================== ====== ====== ======== ======== =================
lane banks ``gen_bank[*].u_bank``            16 46.7 %  0.49 %  4.36 mW          69.8 mW
``u_capture`` and ``u_err_park``              4  0.70 % 0.77 %  5.66 mW          22.7 mW
``u_power.u_ram``                             1 92.6 %  92.9 %  0.41 mW           0.4 mW
top ``u_park`` (left free)                    2 92.6 %  92.6 %  (0.42 mW)          0 mW
expected in all                                                                    92.9 mW
======================================== ====== ====== ======== ======== =================

The gates are expected to bring the cluster to about 154 mW, 68 mW under the target. The top's park
memories stay on the free clock, because their ports run in 93 % of cycles and two gates there would
save 0.8 mW against a change of the top's clock tree. The gates themselves cost little: the 21 ICGs
of a lane draw 0.028 mW in all.

The other candidates were measured and not taken, since together they hold less than half of the
target and the register files' clocks meet it alone. The hold buffers draw 0.98 mW in the whole
cluster (0.106 mW in each lane and 0.353 mW in ``wleq_update``, against their counts of 1,930 and
2,343). The free-running registers that hold in most cycles draw 2.5 mW at their clock pins over all
copies, leakage is 3.3 mW, and the lanes' multipliers and adders (their "other logic" and
``u_filter`` rows) about 15 mW over the four lanes, of which a three-multiplier product would save a
part.

The fixed per-macro figure of the specification (61.0 mW) does not change. The saving is in the kit
view's clock-pin energy, which charges a disabled edge as much as an access. A real register file
usually draws far less on a disabled edge, so in silicon the gates would save less than the sign-off
figure shows.

What was not checked
--------------------

The activity comes from a simulation without cell delays, so glitch power is in none of these figures,
as sign-off's note says. The register files' power is the kit's Liberty view plus sign-off's fixed
figure, and both are estimates. The clock-pin split rests on the layout's ``CLOCK`` marking and
was checked only through the clock tree's unchanged power. Revision B's netlist was matched to its
report by instance names and cells, not by connections. The target was not run on ``build/``.
