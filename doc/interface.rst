Interface
=========

This page lists what is seen at the ports and registers of both levels, and
what happens where two requests meet on one resource. The behaviour behind it
is in :doc:`spec`. Every data port is sampled or launched on the rising edge of
its clock.

Top ports (``mwanza_iqc``)
--------------------------

==================================  ======  =====  ==========  ===================================
port                                dir     bits   clock       notes
==================================  ======  =====  ==========  ===================================
``adcC_i``, ``adcC_q`` (C = 0..3)   in      12     clk_dsp     south edge, under partition C
``bfC_i``, ``bfC_q``                out     14     clk_dsp     north edge, above partition C
``bfC_valid``                       out     1      clk_dsp     data is 0 while this is 0
``tone_req``                        out     1      clk_dsp     west; asks for the calibration tone
``tone_ack``                        in      1      clk_dsp     west; the tone is present (level)
``tone_sync``                       in      1      clk_dsp     west; tone phase zero (pulse)
``ring_in``, ``ring_in_valid``      in      8, 1   clk_ring    west; ring bytes in
``ring_out``, ``ring_out_valid``    out     8, 1   clk_ring    west; ring bytes out
``clk_dsp``                         in      1                  north edge, middle
``clk_ring``, ``clk_scan``          in      1                  west
``rst_dsp_n``, ``rst_ring_n``       in      1      async       west; active low
``test_mode``, ``scan_en``          in      1      static      west; 0 in func mode
``scan_in``, ``scan_out``           in/out  20     clk_scan    west; chain 4C+j runs through
                                                                partition C, 16 to 19 are the top's
==================================  ======  =====  ==========  ===================================

The deep-capture top ``mwanza_iqc_deep`` has exactly these ports, with the
same widths, clocks and budgets.

``bfC_i`` and ``bfC_q`` lie between -8191 and +8191, so the beamformer can
negate either one. Releases 1.0 and 1.1 can also give -8192. The ports, their
timing and every other output are the same in every release.

Input and output budgets are counted from the mean clock arrival at the port
registers: ADC inputs 2.4 ns, beamformer outputs 3.3 ns, tone signals 3.0 ns,
ring signals 16 ns on ``clk_ring``.

Partition ports (``iqc_channel``)
---------------------------------

=====================  =====  =====  ======  ==============================================
port                   dir    bits   edge    notes
=====================  =====  =====  ======  ==============================================
``clk_dsp``            in     1      north   the partition's clock, from its regional gate
``rst_dsp_n``          in     1      north   asynchronous, synchronized inside
``test_mode``          in     1      north   static
``scan_en``            in     1      north   static in func mode
``scan_in``            in     4      north   chains 0 to 3
``scan_out``           out    4      north
``adc_i``, ``adc_q``   in     12     south   one sample per cycle
``out_i``, ``out_q``   out    14     north   -8191 to +8191, 0 while ``out_valid`` is 0
``out_valid``          out    1      north
``raw_i``, ``raw_q``   out    12     north   the ADC input register
``raw_valid``          out    1      north   input valid of that sample
``cfg_enable``         in     1      north   channel enable
``cfg_dc_enable``      in     1      north
``cfg_dc_shift``       in     4      north   change only while disabled
``band_sel``           in     6      north   current band
``band_load``          in     1      north   one-cycle pulse: reload ``band_sel``
``coef_req``           in     1      north   held with its fields until ``coef_ack``
``coef_write``         in     1      north   1 write, 0 read
``coef_addr``          in     8      north   band * 4 + word
``coef_wdata``         in     64     north
``coef_ack``           out    1      north   one-cycle pulse
``coef_rdata``         out    64     north   valid with ``coef_ack`` of a read
=====================  =====  =====  ======  ==============================================

Every partition port but the clock, the reset and the static test inputs is
driven by a register or feeds a register (or a RAM input) directly, and is
timed against half the period from the mean clock arrival. ``band_sel`` feeds
the RAM address directly for the first word of a reload. ``coef_req`` falls in
the cycle after ``coef_ack`` and may rise again one cycle later.

Ring frames
-----------

=====  ==================================================================
byte   contents
=====  ==================================================================
1      header: hop count in bits 7:4, code in bits 3:0
2      register address, bits 15:8
3      register address, bits 7:0
4      write data (write request), read or written data (response)
=====  ==================================================================

Codes are 0x1 read, 0x2 write, 0x8 OK, 0x9 NOT_READY, 0xA BUSY and 0xB ERROR.
A response to a write carries the written data, and a response other than OK
carries 0.

Registers
---------

Registers are bytes in the ``clk_dsp`` domain. Writes to a read-only register
are answered OK and change nothing, and bits that the table does not list read
as 0. An address not in this table is answered ERROR. C is the channel, 0 to
3.

==================  ============  ====  =====  ==============================================
address             name          type  reset  fields
==================  ============  ====  =====  ==============================================
0x0000              ID            RO    0x1C   block identifier
0x0001              TAPS          RO    N      ``IMAGE_TAPS``
0x0010 + 0x10*C     CH_CTRL       RW    0x00   [0] enable, [1] dc_enable, [7:4] dc_shift
0x0011 + 0x10*C     CH_BAND       RW    0x00   [5:0] band; every write starts a reload
0x0012 + 0x10*C     CH_STATUS     RO    0x00   [0] ``bfC_valid``
0x0080 .. 0x0087    COEF_DATA     RW    0x00   the 64-bit word, byte 0x0080 is bits 7:0
0x0088              COEF_ADDR     RW    0x00   band * 4 + word
0x0089              COEF_CMD      WO    --     [1:0] channel, [4] 1 write / 0 read,
                                               reads 0x00
0x00A0              CAL_CTRL      RW    0x00   [3:0] channel mask, [7] start (reads 0,
                                               ignored while a run is busy)
0x00A1              CAL_STATUS    RO    0x00   [0] busy, [1] done, [2] aborted,
                                               [7:4] channel skipped in the last run
0x00A2, 0x00A3      TONE_INC      RW    0x00   NCO phase step, low byte first
0x00A4              LMS_SHIFT     RW    0x0E   [4:0] LMS step shift
0x00C0 + 8*C ..     CORR          RO    0x00   last run's D real, D imaginary, I real,
0x00C7 + 8*C                                   I imaginary, each 16 bits, low byte first
0x00E0              CAP_ADDR      RW    0x00   capture word address, bits 7:0
0x00E1              CAP_SEL       RW    0x00   [2:0] 2*C + kind (0 raw, 1 corrected)
0x00E2              CAP_ADDR_HI   RW    0x00   [0] capture word address bit 8
                                               (``mwanza_iqc_deep`` only)
0x00E4 .. 0x00E7    CAP_DATA      RO    0x00   capture word, byte 0x00E4 is bits 7:0
==================  ============  ====  =====  ==============================================

A write of COEF_CMD performs one coefficient access on channel ``[1:0]``, at
COEF_ADDR: a write sends COEF_DATA, and a read fills COEF_DATA. Its response
is sent when the partition acknowledges. A read of CAP_DATA at 0x00E4 reads
the capture word at CAP_SEL and CAP_ADDR into CAP_DATA and returns its low
byte, and reads of 0x00E5 to 0x00E7 return the other bytes of that word.

The deep top's capture RAMs hold 512 words, and its CAP_DATA read at 0x00E4
takes the word at address ``{CAP_ADDR_HI[0], CAP_ADDR}``. CAP_ADDR_HI's bits
7:1 read 0 and ignore writes. The base top does not map 0x00E2, so an access
there is answered ERROR, as in release 2.2. For example, on the deep top a
read of 0x00E4 after the writes CAP_SEL = 0x03, CAP_ADDR_HI = 0x01 and
CAP_ADDR = 0x2C returns the low byte of channel 1's corrected word 300.

Where requests meet
-------------------

==============================================  =============================================
case                                            outcome
==============================================  =============================================
reload, commit and read on one coefficient RAM  reload first, then commit, then read; a reload
                                                during a commit takes stored words from the
                                                write buffer
LMS and ring requests to one partition          one open request at a time; writes before
                                                reads, the LMS before the ring
band write during a reload                      the reload restarts with the latest band
                                                if it would swap at E+3 or later; otherwise
                                                it swaps, and the new band follows at E+7
band write during a commit                      the reload starts at once, ahead of the
                                                commit's RAM writes, and swaps at E+7
word 3 to the active band                       a reload when the commit ends; the new set
                                                swaps in whole
ring coefficient write to a masked channel      refused with BUSY from capture start to the
during a calibration run                        end of the run
masked channel's band write between capture     the run aborts and writes nothing
start and the first write-back
masked channel's band write after the first     the run finishes into the latched band
write-back
masked channel whose corrected capture is not   the channel is skipped and reported; its
valid throughout (disabled during capture)      set stays as it was
ring words 0 to 2 in a buffer, then the LMS     the ring's stored words are dropped
writes that channel
coefficient write to another band before        the stored words of the first band are
word 3                                          dropped
CAL_CTRL start while a run is busy              ignored
ring read of CAP_DATA while a run is busy       refused with BUSY
request, of any code or address, while the      NOT_READY
``clk_dsp`` side is in reset
any frame while the node owes a response        dropped
coefficient request to a disabled channel       its gate opens; the access is then served
disable while a coefficient request is open     the request completes
request after a ring reset, while the           the dropped access ends once and is not
``clk_dsp`` side still performs the access      answered, then the new request is taken
that the reset dropped (slow or stopped         and answered with its own result;
``clk_dsp``)                                    ``clk_dsp`` must give a rising edge during
                                                the ring reset
==============================================  =============================================

On the deep top the following outcomes differ from the base's. Every other
row above holds for both tops.

==============================================  =============================================
case                                            outcome on ``mwanza_iqc_deep``
==============================================  =============================================
ring read or write of 0x00E2                    performed on CAP_ADDR_HI (the base top answers
                                                ERROR)
CAP_DATA read with CAP_ADDR_HI[0] at 1          the word at 256 + CAP_ADDR of CAP_SEL's RAM
masked channel's band write between capture     the run aborts and writes nothing, in the
start and the first write-back                  deep top's longer window, which the
                                                specification gives in edges after T
``rst_dsp_n`` asserted during a capture RAM     the read is dropped, and its output register
read (correlator stream or CAP_DATA)            does not load on the edge after the read. A
                                                ring request that the reset meets completes
                                                at most once, as in the base
==============================================  =============================================
