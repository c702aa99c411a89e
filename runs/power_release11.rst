Release 1.1: where the power goes
=================================

Release 1.1 signs off at 139.24 mW for the hierarchy: the top's sign-off run
(``smc_top_tx_reset``, functional mode, typical corner, the top bench's
``test=workload`` on the final netlist) counts its own cells, the SRAMs' Liberty
power, the specification's fixed SRAM figures and each lane's figure from the
lane's own run (``smc_lane_tx_reset``, 7.2994 mW). The tables below come from
the power outputs of those two runs.

How the tables were made
------------------------

* Runs: ``signoff run signoff/smc_lane_tx_reset.toml --only power`` and
  ``signoff run signoff/smc_top_tx_reset.toml --only power --out
  build/signoff/pw_smc_top_tx_reset`` on 2026-12-22, on release 1.1's stages rebuilt from main 615bf40 (the top's
  final database was identical byte for byte to release 1.0's). Figures of
  those runs: lane 7.2994 mW; top 80.844 mW, of which 65.234 mW macros. With
  the eight lanes' 58.395 mW the hierarchy gives 139.24 mW, as in release 1.1's
  whole run.
* ``scripts/power_split.tcl`` reads each run's final netlist, extracted
  parasitics, port loads and workload activity, and writes every instance's
  power at the typical corner. It also gives each register's power with only
  its clock pin switching, which is the register-clock-pin row, and finds the
  clock network by tracing buffers, inverters and clock gates from the clock
  ports. Its totals are 7.2994 mW for the lane (the run's own figure) and
  80.720 mW for the top (0.124 mW under the run's figure).
* ``scripts/power_table.py`` makes the tables. ``make power-tables-release11``
  makes both from the two runs' default output folders
  (``build/signoff/smc_lane_tx_reset`` and ``build/signoff/smc_top_tx_reset``).
* Synthesis names registers and clock gates after their unit. The
  combinational cells and the buffers that the flow added carry no unit in the
  flat netlists, so the unit tables count registers and clock gates only.
* Registers that hold their value through an enable are those that Yosys
  mapped from an enabled flip-flop (``$_DFFE_``, ``$_SDFFE_`` and the like in
  the register's name); behind a clock gate a register has no enable.

Lane (``smc_lane_tx_reset``)
----------------------------

::

   smc_lane_tx_reset: power by group

   ======================  =========  =====  =====
   group                   instances  mW     %    
   ======================  =========  =====  =====
   clock buffers           828        1.249  17.1 
   clock gates             40         0.019  0.3  
   register clock pins     3798       1.099  15.1 
   registers, other pins   3798       1.692  23.2 
   combinational logic     12845      3.240  44.4 
   macros (Liberty)        0          0.000  0.0  
   macros (fixed figures)  0          0.000  0.0  
   total                              7.299  100.0
   ======================  =========  =====  =====

   Clock network (buffers, gates and register clock pins): 2.367 mW, 32.4% of the level.

   smc_lane_tx_reset: registers and clock gates by unit

   ================================  =========  =====  =======================
   unit                              instances  mW     register clock pins, mW
   ================================  =========  =====  =======================
   u_rx_lock                         281        0.505  0.225                  
   u_transmitter                     288        0.476  0.229                  
   u_rx_aligner                      260        0.464  0.207                  
   u_deskew_fifo.g_entry             1584       0.421  0.049                  
   u_deskew_fifo                     148        0.246  0.122                  
   u_elastic_buffer.g_entry          528        0.199  0.046                  
   u_tx_fifo.g_entry                 528        0.186  0.039                  
   u_rx_parser                       36         0.065  0.029                  
   u_elastic_buffer                  14         0.036  0.012                  
   u_rx_lock.u_skip_check            25         0.034  0.020                  
   u_rx_lock.u_marker_check          25         0.030  0.020                  
   u_tx_fifo                         14         0.029  0.012                  
   (other units)                     107        0.119                         
   logic and flow buffers (no unit)  13673      4.489                         
   ================================  =========  =====  =======================

   smc_lane_tx_reset: the 12 largest register banks

   =====================================  =========  =====  ==============  ======
   register bank                          registers  mW     clock pins, mW  enable
   =====================================  =========  =====  ==============  ======
   u_deskew_fifo.g_entry[*].stored[*]     1560       0.411  0.049                 
   u_elastic_buffer.g_entry[*].stored[*]  520        0.194  0.046                 
   u_tx_fifo.g_entry[*].stored[*]         520        0.182  0.039                 
   u_rx_lock.word_data[*]                 64         0.148  0.051                 
   u_rx_aligner.aligned[*]                64         0.137  0.051                 
   u_rx_aligner.current[*]                64         0.137  0.051                 
   u_rx_aligner.previous[*]               64         0.123  0.051                 
   u_rx_lock.aligned_c[*]                 64         0.117  0.051                 
   u_transmitter.crc_data[*]              64         0.112  0.051                 
   u_deskew_fifo.arrival_data[*]          64         0.106  0.052                 
   u_rx_lock.aligned_b[*]                 64         0.106  0.051                 
   u_transmitter.word[*]                  64         0.105  0.051                 
   =====================================  =========  =====  ==============  ======

   smc_lane_tx_reset: 319 of 3798 registers hold their value through an enable (a feedback mux) on a free-running clock. Their clock pins draw 0.260 mW, 11.0% of the clock network's power; with their other pins, 0.545 mW.

   ================================  =========  ==============
   enable-held bank                  registers  clock pins, mW
   ================================  =========  ==============
   u_deskew_fifo.rxq_data[*]         64         0.052         
   u_rx_lock.descrambler_state[*]    58         0.046         
   u_transmitter.scrambler_state[*]  58         0.046         
   u_rx_parser.crc[*]                32         0.025         
   u_transmitter.crc[*]              32         0.025         
   u_rx_lock.offset[*]               6          0.006         
   u_rx_lock.word_count[*]           8          0.006         
   u_deskew_fifo.read_index[*]       5          0.005         
   u_deskew_fifo.write_index[*]      5          0.004         
   u_deskew_fifo.rxq_level[*]        5          0.004         
   u_elastic_buffer.read_pointer[*]  3          0.003         
   u_tx_credit.hold_off[*]           4          0.003         
   ================================  =========  ==============

Top (``smc_top_tx_reset``)
--------------------------

The macro rows hold the eight SRAMs: their Liberty power (all of it clock-pin
power, 1.345 pJ on each edge of each port clock) and the fixed figures of the
specification (8 mW per ``fakeram7_64x256``, 3 mW per ``fakeregfile_128x64``),
which the sign-off configuration adds to each instance. The lanes count with
their own runs' figure and are 0 in these rows.

::

   smc_top_tx_reset: power by group

   ======================  =========  ======  =====
   group                   instances  mW      %    
   ======================  =========  ======  =====
   clock buffers           1461       4.601   5.7  
   clock gates             78         0.032   0.0  
   register clock pins     10422      4.080   5.1  
   registers, other pins   10422      2.457   3.0  
   combinational logic     37480      4.332   5.4  
   macros (Liberty)        16         31.218  38.7 
   macros (fixed figures)  8          34.000  42.1 
   total                              80.720  100.0
   ======================  =========  ======  =====

   Clock network (buffers, gates and register clock pins): 8.713 mW, 10.8% of the level.

   smc_top_tx_reset: registers and clock gates by unit

   ================================  =========  =====  =======================
   unit                              instances  mW     register clock pins, mW
   ================================  =========  =====  =======================
   u_tx_path.u_request               611        1.000  0.496                  
   u_tx_path.u_builder               853        0.723  0.427                  
   u_rx_path.u_align                 630        0.706  0.514                  
   u_transport                       509        0.588  0.415                  
   u_tx_path.u_frame_crc             476        0.531  0.388                  
   u_rx_path.u_result                1332       0.497  0.247                  
   u_tx_path.u_replay                466        0.470  0.380                  
   u_tx_path.u_inflight              2005       0.458  0.056                  
   u_rx_path.u_frame_check           334        0.398  0.272                  
   u_rx_path.u_issue                 289        0.299  0.236                  
   u_rx_path.u_tag_store             236        0.252  0.192                  
   u_ahb_regs.u_status_core          414        0.211  0.171                  
   u_rx_path.u_reorder_buffer        128        0.138  0.104                  
   u_rx_path.u_output_queue          684        0.085  0.044                  
   u_ahb_regs                        311        0.063  0.051                  
   u_rx_path.u_even_queue            584        0.050  0.022                  
   u_rx_path.u_odd_queue             584        0.048  0.022                  
   u_ahb_regs.u_config_core          24         0.024  0.020                  
   u_tx_path.u_link                  14         0.014  0.011                  
   u_tx_path.u_credit                5          0.005  0.004                  
   (other units)                     11         0.007                         
   logic and flow buffers (no unit)  38867      8.934                         
   ================================  =========  =====  =======================

   smc_top_tx_reset: the 20 largest register banks

   ======================================================  =========  =====  ==============  ======
   register bank                                           registers  mW     clock pins, mW  enable
   ======================================================  =========  =====  ==============  ======
   u_rx_path.u_align.row_data[*]                           512        0.571  0.417                 
   u_transport.txq_data[*]                                 474        0.545  0.386                 
   u_tx_path.u_builder.frame_data[*]                       442        0.539  0.360                 
   u_tx_path.u_frame_crc.crc_frame[*]                      474        0.528  0.386                 
   u_tx_path.u_replay.replay_body[*]                       416        0.418  0.339                 
   u_rx_path.u_issue.complete_q[*]                         256        0.258  0.209           yes   
   u_tx_path.u_request.stage_data[*]                       120        0.252  0.098                 
   u_rx_path.u_frame_check.slot_data[*]                    192        0.234  0.156                 
   u_tx_path.u_inflight.g_entry[*].operand_q[*]            1024       0.233  0.003                 
   u_tx_path.u_request.input_data[*]                       120        0.216  0.098                 
   u_tx_path.u_request.ts_wr_data[*]                       126        0.205  0.103                 
   u_tx_path.u_request.skid_data[*]                        120        0.194  0.098                 
   u_tx_path.u_inflight.g_entry[*].info_q[*]               896        0.155  0.003                 
   u_ahb_regs.u_status_core.lane_count_q[*]                128        0.129  0.104           yes   
   u_rx_path.u_tag_store.even_record[*]                    118        0.127  0.096                 
   u_rx_path.u_tag_store.odd_record[*]                     118        0.125  0.096                 
   u_tx_path.u_builder.g_buffer[*].slot_q[*]               360        0.120  0.028                 
   u_rx_path.u_result.u_fold_values.g_entry[*].value_q[*]  1024       0.117  0.008                 
   u_rx_path.u_result.augend_q[*]                          64         0.094  0.052                 
   u_rx_path.u_result.response_result[*]                   64         0.091  0.052                 
   ======================================================  =========  =====  ==============  ======

   smc_top_tx_reset: 753 of 10422 registers hold their value through an enable (a feedback mux) on a free-running clock. Their clock pins draw 0.586 mW, 6.7% of the clock network's power; with their other pins, 0.741 mW.

   ==============================================  =========  ==============
   enable-held bank                                registers  clock pins, mW
   ==============================================  =========  ==============
   u_rx_path.u_issue.complete_q[*]                 256        0.209         
   u_ahb_regs.u_status_core.lane_count_q[*]        128        0.104         
   u_ahb_regs.u_status_core.replay_count_q[*]      32         0.026         
   u_tx_path.u_inflight.head[*]                    16         0.020         
   u_ahb_regs.ahb_hrdata[*]                        32         0.013         
   u_tx_path.u_inflight.entry_open[*]              16         0.013         
   u_ahb_regs.u_config_core.cfg_replay_timeout[*]  16         0.013         
   u_rx_path.u_align.credit_q[*]                   16         0.013         
   u_tx_path.u_inflight.tail[*]                    16         0.013         
   u_ahb_regs.u_status_core.frame_count_q[*]       16         0.013         
   u_rx_path.u_issue.pointer_next_q[*]             9          0.008         
   u_rx_path.u_issue.pointer_q[*]                  9          0.008         
   u_tx_path.u_link.down_count[*]                  9          0.007         
   u_tx_path.u_request.alloc_count[*]              9          0.007         
   u_ahb_regs.held_replay_timeout_q[*]             16         0.007         
   u_ahb_regs.replay_timeout_q[*]                  16         0.007         
   u_tx_path.u_builder.next_seq[*]                 8          0.007         
   u_rx_path.u_frame_check.peer_ack[*]             8          0.007         
   u_tx_path.u_replay.ack_ptr[*]                   8          0.007         
   u_rx_path.u_align.seen_q[*]                     8          0.007         
   ==============================================  =========  ==============

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - part
     - mW
     - share
   * - eight lanes (their own runs)
     - 58.40
     - 41.9%
   * - SRAM fixed figures (specification)
     - 34.00
     - 24.4%
   * - SRAM Liberty power (clock pins)
     - 31.22
     - 22.4%
   * - top clock network (buffers 4.60, gates 0.03, register clock pins 4.08)
     - 8.71
     - 6.3%
   * - top registers' other pins and combinational logic
     - 6.79
     - 4.9%
   * - total (top run 80.84 + lanes 58.40)
     - 139.24
     - 100%

What the table shows:

* The SRAMs' Liberty power is the largest part that a design change can
  reach. Every edge of every port clock costs 1.345 pJ, enabled or not, and on
  the workload a register file's read enable is high in 28% of the cycles, its
  write enable in 21%, and a replay buffer's enable in 14%.
* In a lane, the clock network draws 2.37 mW (32%): clock buffers 1.25,
  register clock pins 1.10. Of its 3,798 registers, 319 hold their value
  through an enable on a free-running clock, and their clock pins draw
  0.26 mW. Their enables are high in most cycles (the descrambler and
  scrambler state, the CRCs and the deskew output register load with nearly
  every word), so gating them would save a small part of that.
* At the top, 753 of 10,422 registers hold their value through an enable;
  their clock pins draw 0.59 mW, 6.7% of the top's clock network.
* The 105 mW beyond the fixed SRAM figures are 58.4 mW of lanes, 31.2 mW of
  SRAM clock pins and 15.5 mW of top cells: the top's own logic and clock tree
  are a small part.
