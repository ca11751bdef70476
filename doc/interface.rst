Interface
=========

Flatfish-DEMOD has two clocks, core_clk at 677.9 ps and cfg_clk at twice that period, with every cfg_clk rising edge aligned to a core_clk rising edge. All ports are sampled and driven on the rising edge of the clock given in the tables. Multi-bit values are two's complement where marked signed.

Top level (flatfish)
--------------------

Clocks and resets
^^^^^^^^^^^^^^^^^

============  =====  =======================================================
Port          Dir    Function
============  =====  =======================================================
core_clk      in     core clock, 1.475 GHz
cfg_clk       in     configuration clock, core_clk divided by two
core_rst_n    in     core reset, active low, may be asserted asynchronously
cfg_rst_n     in     configuration reset, active low, may be asserted asynchronously
============  =====  =======================================================

Each reset must stay low for at least four cycles of its own clock. Both are synchronized inside the design, so the logic enters reset at the fourth rising edge after the input falls and leaves it at the fourth rising edge after the input rises.

Symbol input (west edge, core_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============  =====  =======================================================
Port          Dir    Function
============  =====  =======================================================
sym_valid     in     one symbol in this cycle
sym_i[11:0]   in     in-phase sample, signed
sym_q[11:0]   in     quadrature sample, signed
============  =====  =======================================================

There is no ready signal. Symbols that arrive while the core is in reset are dropped. After a core reset, the first symbol taken is the one sampled at the fifth rising edge of core_clk after core_rst_n rises.

LLR output (east edge, core_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====================================================
Port            Dir    Function
==============  =====  =====================================================
llr_valid       out    one LLR word, for one data symbol
llr_data[35:0]  out    LLR k in bits 6k+5 to 6k, signed, for k below llr_bits
llr_bits[2:0]   out    number of LLRs in the word (2 to 6)
llr_sof         out    the word belongs to the first data symbol of a superframe
llr_credit      in     one credit returned in this cycle
==============  =====  =====================================================

LLR k is the soft value of label bit bps-1-k of the symbol (bps bits per symbol), so the first LLR is the most significant label bit. A positive LLR favours a 0. Unused LLR fields are zero.

The design holds a credit count that starts at 64 (LLR_CREDITS) when the core leaves reset. A data symbol is taken from the symbol buffer only while the count is above zero, and taking it uses one credit, so llr_valid never runs ahead of the credits. Each cycle with llr_credit high returns one credit. A credit returned in the cycle in which a data symbol takes one leaves the count unchanged. A credit that would raise the count above 64 is ignored and sets STICKY.CREDIT_ERROR. The decoder resets its own credit state with core_rst_n.

LLR latency
^^^^^^^^^^^

Let S be the core_clk edge at which a forwarded data symbol is sampled on ``sym_``, and X the edge at which the credit that its word takes is sampled on llr_credit. The word's llr_valid is sampled high no later than edge S + 37, or edge X + 13 if that is later. For a credit of the starting count only S + 37 applies. Counted from the cycle in which the symbol is driven onto ``sym_`` (edge S - 1), the bound is 38 cycles. It holds whatever the input does after the symbol, gaps and the end of the stream included. The bound follows from the registers on the path:

======================================  ===================  =============  =============
Stage                                   Module               Cycles from S  Cycles from X
======================================  ===================  =============  =============
input register                          symbol_path          0
delay beside the sync correlation       sof_sync             7
tag register                            frame_timer          1
register before the demod               symbol_path          1
demod input register                    demod_input          1
equalizer line, reduction and rounding  demod_equalizer      4
derotator                               derotator            3
rotation removal                        demod_carrier_loop   1
symbol buffer, up to the take           demod_symbol_buffer  6 to 8
credit register at the port             llr_port                            0
credit register at the demod pins       demod_llr_output                    1
credit count, up to the take            demod_llr_output                    1
demapper                                demod_demapper       8              8
LLR output register                     demod_llr_output     1              1
port register, which drives llr_valid   llr_port             1              1
llr_valid sampled                                            1              1
total                                                        35 to 37       13
======================================  ===================  =============  =============

A take is the cycle in which an entry leaves the symbol buffer's prefetch FIFO for the demapper, whose first stage loads at the end of it. The equalizer line loads with each arrival, and the 7 stages behind it up to the rotation removal are clocked only while flow is high. The demod input stage keeps flow high for 11 cycles after each symbol it takes, which carries the symbol into the buffer and on through the phase detector into the error queue, so no symbol waits for the next one. The error queue feeds only the carrier loop's phase update and is not on this path. Every other stage passes its symbol on in the next cycle.

The buffer writes its macros a pair of entries at a time. An entry that opens a pair waits in a hold register for the next data symbol, and is read from the macros together with it. If none comes, the entry passes to the FIFO on its own once the read of the pair before it has returned, and the buffer takes at most 6 cycles. It also takes 6 where the next data symbol follows at once, up to 7 where it comes 2 cycles later and up to 8 where it comes 3 cycles later, because the entry cannot pass on its own while the read of the pair before is still in flight. Pilot fields and headers are far longer than that, so only 1 or 2 idle cycles on ``sym_`` between data symbols lead there. Without such gaps the bound is S + 35, or 36 cycles from the cycle in which the symbol is driven.

A word that waits for its credit is sampled high at exactly edge X + 13. With 64 credits the link therefore runs at one word a cycle while each credit is sampled within 51 cycles (64 less 13) of the edge that takes its word.

Estimate link (north edge, core_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====================================================
Port            Dir    Function
==============  =====  =====================================================
est_valid       out    est_data holds a word
est_data[63:0]  out    report word
est_last        out    last word of a report
est_ready       in     the formatter takes the word when est_valid and est_ready are high
==============  =====  =====================================================

est_valid stays high and est_data stays stable until the word is taken. The framing of a report is given in the specification (Estimate report).

AXI4-Lite (north edge, cfg_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================  =====  =================================================
Port                Dir    Function
==================  =====  =================================================
axi_awvalid         in     write address valid
axi_awready         out    write address ready
axi_awaddr[11:0]    in     byte address, bits 1 and 0 ignored
axi_wvalid          in     write data valid
axi_wready          out    write data ready
axi_wdata[31:0]     in     write data
axi_wstrb[3:0]      in     byte enables
axi_bvalid          out    write response valid
axi_bready          in     write response ready
axi_bresp[1:0]      out    OKAY (0) or SLVERR (2)
axi_arvalid         in     read address valid
axi_arready         out    read address ready
axi_araddr[11:0]    in     byte address, bits 1 and 0 ignored
axi_rvalid          out    read data valid
axi_rready          in     read data ready
axi_rdata[31:0]     out    read data
axi_rresp[1:0]      out    OKAY (0) or SLVERR (2)
==================  =====  =================================================

The slave accepts a write when both axi_awvalid and axi_wvalid are high. axi_awready and axi_wready rise in the cycle after both valids are high, when no write response is outstanding, and stay high together for one cycle. axi_bvalid rises in the cycle after the write is accepted and is held until axi_bready. axi_arready rises in the cycle after axi_arvalid, when no read data is outstanding, and stays high for one cycle. axi_rvalid follows in the next cycle and is held until axi_rready. One write and one read may be in progress at a time.

Where a read and a write of the same register are accepted in the same cycle, the read returns the value from before the write. An address outside the register map returns SLVERR, reads as zero and is not written. A write to a read-only register returns OKAY and changes nothing. Byte lanes with axi_wstrb low are not written. A W1C bit whose lane is disabled is not cleared, and a CONTROL write requests a COMMIT only with lane 0 enabled.

Scan
^^^^

=============  =====  ======================================================
Port           Dir    Function
=============  =====  ======================================================
scan_en        in     shift enable, 0 in functional mode
scan_in[8:0]   in     chain inputs, chains 0 to 7 on core_clk, chain 8 on cfg_clk
scan_out[8:0]  out    chain outputs, held at 0 in functional mode
=============  =====  ======================================================

Reset behaviour
^^^^^^^^^^^^^^^

A core reset alone clears every core_clk register that holds control state. Sync drops lock, the frame timer stops, the slices clear their accumulator control, the demod empties its symbol buffer and clears its carrier loop, the report is abandoned and the credit count returns to 64. The configuration registers keep their values. A COMMIT written while the core is in reset is dropped. The end of the reset loads the shadow copies from the registers as they then stand, so the design can lock again without a new COMMIT. The status registers read their reset values while the core is in reset. est_valid and llr_valid are low from the cycle the core reset reaches the logic until one cycle after it leaves.

A history read is kept through a core reset. Once the core has left reset, it reads the word that the last HIST_ADDR write names, loads HIST_DATA_I and HIST_DATA_Q and sets HIST_DONE, as after the write itself. This holds whether the write was accepted before or during the reset, and also where its read had ended before the reset, because the reset clears HIST_DONE and the data. A cfg reset that the core sees while the core logic is in reset drops the read. The core sees a cfg reset from one core_clk cycle after the cfg logic enters reset until one cycle after it leaves, and a HIST_ADDR write accepted after that starts a read as usual, also while the core is still in reset.

A cfg reset alone returns every configuration register to its default and the AXI slave to idle, and cancels a COMMIT that is still pending. STICKY belongs to the core. A core reset clears it, and a cfg reset keeps it. A cfg reset also keeps HIST_DONE, HIST_DATA_I and HIST_DATA_Q, and a history read in progress completes. The core keeps running with the shadow copies it holds. axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are low while the cfg logic is in reset.

Every handshake output is gated by a registered enable of its own clock domain that falls one cycle before the logic behind it enters reset and rises one cycle after the logic leaves it. The outputs therefore change only on their own clock edge, and no port accepts a transfer while the logic behind it is in reset.

Registers
---------

All registers are 32 bits wide on cfg_clk. Bits not listed read as zero. RW registers are shadowed into core_clk as described under COMMIT.

=======  ================  ======  =============  ==============================================
Offset   Name              Access  Reset          Fields
=======  ================  ======  =============  ==============================================
0x000    ID                RO      0x464C4631     constant
0x004    CONTROL           RW      0x0000000E     0 COMMIT (write 1, reads 0), 1 AMBIG_EN, 2 RAMP_EN, 3 REPORT_EN
0x008    STATUS            RO      0              0 LOCKED, 1 COMMIT_PENDING, 2 HIST_DONE, 7:4 NEWEST_SLOT
0x00C    STICKY            W1C     0              0 FORMAT_ERROR, 1 LOCK_LOST, 2 BUFFER_OVERFLOW, 3 CREDIT_ERROR, 4 REPORT_CUT, 5 REPORT_SKIPPED
0x010    HEADER_LEN        RW      720            11:0 header length in symbols, legal 270 to 4095
0x014    PERIODS           RW      309            9:0 pilot periods per superframe, legal 1 to 1023
0x018    DATA_LEN          RW      1916           10:0 data symbols per pilot period D, legal 17 * DELAY_TAPS + 8 to 1984
0x01C    SYNC_THRESHOLD    RW      400            10:0 correlation threshold
0x020    SYNC_MISS_LIMIT   RW      3              3:0 missed headers that drop lock, legal 1 to 15
0x024    REF_SEED          RW      1              17:0 start state of the reference scrambler's x register
0x028    PAYLOAD_SEED      RW      1              17:0 start state of the payload scrambler's x register
0x02C    MODCOD            RW      0x00000400     2:0 modulation (0 QPSK, 1 8PSK, 2 16APSK, 3 32APSK, 4 64APSK), 11:8 LLR_SHIFT
0x030    LOOP              RW      0x00000C06     3:0 KP_SHIFT, 12:8 KI_SHIFT (legal 0 to 23)
0x034    SUM_SHIFT         RW      3              3:0 right shift of field values into the superframe sums
0x038    SOSF_INDEX        RW      0              7:0 SOSF index of the carrier (specification, SOSF pattern)
0x040    EQ_TAP0           RW      0x00000400     11:0 real, 27:16 imaginary, signed, 1.0 is 1024
0x044+   EQ_TAPd           RW      0              tap d at 0x040 + 4d, for d below DELAY_TAPS
0x080    HIST_ADDR         RW      0              6:0 word, 10:7 slot, 13:12 slice; a write starts a history read
0x088    HIST_DATA_I       RO      0              field value, in-phase, sign-extended
0x08C    HIST_DATA_Q       RO      0              field value, quadrature, sign-extended
0x090    SUPERFRAMES       RO      0              superframes received while locked
0x094    FREQ              RO      0              measured carrier frequency, sign-extended from 24 bits
=======  ================  ======  =============  ==============================================

FREQ holds stat_freq, the carrier loop's mean phase step over the superframe before the last marked symbol, in units of 2^-24 turn a symbol (specification, Frequency measurement). A read near a superframe start can return the value of either superframe.

Writing HIST_ADDR clears HIST_DONE. The core reads the addressed history word from the slice once no report is in progress, loads HIST_DATA_I and HIST_DATA_Q and sets HIST_DONE. A write to HIST_ADDR while a history read is still in progress restarts it at the new address. NEWEST_SLOT is the history slot of the last pilot field that all slices have written.

A sticky bit is set by the core and cleared by writing 1 to it. If the core sets a bit in the cycle in which the write clears it, the bit stays set.

A read returns the status registers as they stand at the cfg_clk edge that accepts it. A read accepted 150 or more core_clk cycles after the edge at which the symbol input samples a symbol shows every change that the symbol causes in LOCKED, COMMIT_PENDING, NEWEST_SLOT, SUPERFRAMES, FREQ and STICKY (at DELAY_TAPS = 8). Reads are accepted only at cfg_clk edges, so the first read that shows a change can come one cycle later, 151 cycles after the symbol. NEWEST_SLOT and STICKY.REPORT_SKIPPED take longest, counted from the last tail symbol of a field, because they wait for its dump.

COMMIT
^^^^^^

Writing CONTROL with bit 0 set requests a COMMIT, which reaches the core in the core_clk cycle after the cfg_clk edge at which its write is accepted. The core checks the format in HEADER_LEN, PERIODS, DATA_LEN, SYNC_MISS_LIMIT, MODCOD and LOOP against the legal ranges above and the format rule of the specification (Superframe format). While sync is locked, HEADER_LEN is also checked with the DATA_LEN of the format in use when the COMMIT reaches the core and, if a COMMIT is pending then, with the DATA_LEN of that COMMIT. An illegal format sets STICKY.FORMAT_ERROR, loads nothing and leaves a pending COMMIT in place. A legal one is loaded into the shadows at once while sync is unlocked. While sync is locked, STATUS.COMMIT_PENDING is set and the shadows are loaded at the next superframe start, where the pending bit clears. A pending COMMIT loads the values that it checked. Registers written after it take effect only with a later COMMIT. A COMMIT still pending when sync unlocks is loaded at that moment. A COMMIT that reaches the core in the cycle of a superframe start is applied at that start. A second COMMIT while one is pending replaces it. The load at the end of a core reset (Reset behaviour) makes no format check, so firmware must keep the registers legal. An illegal format loaded that way has no defined result. SOSF_INDEX is loaded together with REF_SEED, and the specification (Superframe sync) gives the effect of a change of either on the search.

The new settings apply from the first symbol of the superframe at which they are loaded. That symbol carries a marker (sym_sof) to the demod, whose stages change over as the marker passes them, so every symbol is processed with the settings under which it arrived.

Shared resources
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - sum macro read port, dump and report
     - The report reads only between the end of a superframe's last dump and the start of the next superframe's first pilot field, when no dump reads, so they never meet. A report read that arrives during a dump is dropped by the slice.
   * - history macros, field write and read
     - The field write goes first. A history read of the macro being written waits until the field's writes end.
   * - AXI read and write of one register in one cycle
     - The read returns the old value.
   * - full symbol buffer
     - Arriving data symbols are discarded and STICKY.BUFFER_OVERFLOW is set. Discarding goes on until a superframe start that finds the buffer below full. Storing resumes with that superframe, whose first data word carries llr_sof.
   * - credit returned in the cycle an LLR word leaves
     - The count is unchanged.
   * - COMMIT in the cycle of a superframe start
     - Applied at that start.
   * - sticky bit set and cleared in one cycle
     - The bit stays set.

Correlator slice (corr_slice)
-----------------------------

Every input is registered at the pin and every output comes from a register. The four copies are u_slice0 to u_slice3.

===================  =====  ==================================================
Port                 Dir    Function
===================  =====  ==================================================
core_clk             in     core clock
ctl_reset            in     synchronous reset, active high
slice_index[1:0]     in     slice number n, tied at the top
pilot_valid          in     one pilot symbol or tail symbol
pilot_i[11:0]        in     symbol, in-phase, signed
pilot_q[11:0]        in     symbol, quadrature, signed
pilot_rot[1:0]       in     reference rotation of chip k (0 for tail symbols)
pilot_chip[6:0]      in     position k in the field, 0 to 63 + DELAY_TAPS - 1
pilot_first          in     the field is the first of its superframe
pilot_slot[3:0]      in     history slot of the field
ctl_sum_shift[3:0]   in     SUM_SHIFT
est_rd_en            in     read request
est_rd_hist          in     0 reads the sums, 1 the history
est_rd_addr[10:0]    in     6:0 word, 10:7 slot (history only)
est_rd_valid         out    read data returned, in request order
est_rd_data[63:0]    out    63:32 quadrature, 31:0 in-phase, sign-extended
est_spare            out    spare flag, 0 in the base revision
stat_dump_done       out    one-cycle pulse when the last word of a field has been written
scan_en              in     shift enable
scan_in[3:0]         in     chain inputs
scan_out[3:0]        out    chain outputs
===================  =====  ==================================================

pilot_chip, pilot_rot, pilot_first and pilot_slot are valid with pilot_valid, and the slice takes pilot_first and pilot_slot at chip 0. A field is dumped only if its chip 0 arrived after the last reset. A sum read is sampled at edge X and its data is driven from edge X + 4. The dump of a field holds the sum macro's read port from the cycle after its last tail chip for 16 * DELAY_TAPS cycles, and a sum read sampled in that window is dropped. A history read of the macro that the dump is writing waits until the field's writes end, and any request that arrives while a history read waits is dropped, so results stay in request order. At most one history read is outstanding. A request sampled at edge X is lost if ctl_reset is high at any of the edges X to X + 3.

ECO revision
^^^^^^^^^^^^

In the ECO revision est_spare is the slice's overflow flag (specification, Superframe sums, ECO revision). It comes from the same register as in the base revision and changes only at a rising edge of core_clk.

======================================================  =======================
Event                                                   est_spare
======================================================  =======================
a sum update saturates either component of a word       set
the first word of a superframe's first field is summed  cleared
ctl_reset high at edge X                                cleared from edge X + 1
none of these                                           holds its value
======================================================  =======================

Every other port behaves as in the base revision. The top passes the four flags into bits 3:0 of each report trailer.

Demodulator (demod)
-------------------

===================  =====  ==================================================
Port                 Dir    Function
===================  =====  ==================================================
core_clk             in     core clock
ctl_reset            in     synchronous reset, active high
sym_valid            in     one tagged symbol
sym_i[11:0]          in     symbol, in-phase, signed
sym_q[11:0]          in     symbol, quadrature, signed
sym_kind[1:0]        in     0 data, 1 pilot, 2 start-of-superframe field, 3 other header
sym_rot[1:0]         in     rotation to remove, in quarter turns
sym_sof              in     first symbol of a superframe, carries the settings marker
ctl_modcod[2:0]      in     modulation
ctl_llr_shift[3:0]   in     LLR_SHIFT
ctl_kp_shift[3:0]    in     KP_SHIFT
ctl_ki_shift[4:0]    in     KI_SHIFT
ctl_ambig_en         in     AMBIG_EN
ctl_eq_taps[*]       in     DELAY_TAPS x 24 bits, tap d real in 24d+11 to 24d, imaginary in 24d+23 to 24d+12
llr_valid            out    as at the top
llr_data[35:0]       out    as at the top
llr_bits[2:0]        out    as at the top
llr_sof              out    as at the top
llr_credit           in     as at the top
stat_freq[23:0]      out    frequency measured over the last span between marked symbols
stat_overflow        out    one-cycle pulse for each discarded data symbol
stat_credit_error    out    one-cycle pulse for an ignored credit
scan_en              in     shift enable
scan_in[3:0]         in     chain inputs
scan_out[3:0]        out    chain outputs
===================  =====  ==================================================

The ``ctl_`` inputs change only while the top applies a COMMIT, and the demod samples them as the marked symbol arrives.
