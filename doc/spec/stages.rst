..
   ===========================================================================
   stages.rst : stage hand-over and frame format
   ===========================================================================

4.1 Stage hand-over
-------------------

The following table lists what each stage reads and leaves behind.

===========  ===============================  ============================================
Stage        Reads                            Leaves
===========  ===============================  ============================================
MDCT         PCM history, u_win_ram           X[0..479] in the banks, canonical layout
SNS          X, u_freq_ram, u_bits_ram        shaped X in the banks, SNS indices
TNS          shaped X, u_bits_ram             filtered X in the banks, TNS flags and indices
LTPF         PCM history, pitch memories,     12.8 kHz history of the channel, LTPF flag
             u_win_ram                        and pitch index
Rate loop    filtered X                       quantized spectrum in u_qspec_ram, global
                                              gain, last tuple, LSB mode, noise level,
                                              residual bits; releases the banks
Coder        u_qspec_ram, u_ctx_ram,          forward bytes, sign and LSB bits for the
             u_freq_ram, u_bits_ram           frame's end
Bit packer   all of the above                 the frame in its frame-buffer slot
===========  ===============================  ============================================

4.2 Frame format
----------------

A coded channel frame is ``nbytes`` bytes long, 20 to 400, as set by the
budget that was captured with its stream frame. Bytes are numbered from 0.
The arithmetic coder writes its bytes forward from byte 0. The side
information and then the sign and LSB bits are written backward from the
frame's end: bit 0 of the backward stream is bit 0 (the least significant
bit) of byte ``nbytes - 1``, bit 7 is its bit 7, bit 8 is bit 0 of byte
``nbytes - 2``, and so on. A field of several bits is written most
significant bit first. The bits left between the two streams hold the
residual bits, written forward from the first free bit, and any bit left
after them is 0.

The side information is written first in the backward stream, with the
fields in the order of the following table. Its length depends only on the
TNS flags, which are known before the coder starts, so every later backward
bit has a fixed place.

=================  ======  ====================================================
Field              Bits    Content
=================  ======  ====================================================
lastnz             8       number of 2-tuples up to the last nonzero one, 0 to 240
lsb_mode           1       1 when LSBs of large values are sent separately
global_gain        8       index of the quantizer gain
tns_active         2       bit 1 filter 0, bit 0 filter 1
pitch_present      1       always 1
sns_vq             16      stage-1 indices (5 + 5 bits), stage-2 index (6 bits)
ltpf_active        1       1 when the pitch correlation reaches the threshold
pitch_index        9       refined 12.8 kHz lag, also when ltpf_active is 0
noise_level        3       noise-filling level
tns_coef           0-80    for each active filter, 8 indices of 5 bits
=================  ======  ====================================================

The LTPF field (``pitch_present``, ``ltpf_active``, ``pitch_index``) has a
fixed length of 11 bits. ``pitch_present`` is always 1, and when the
normalized correlation stays below the threshold, ``ltpf_active`` is 0 and
``pitch_index`` still carries the refined lag (section 4.6). This costs 10 bits in
frames without a pitch and keeps every bit that the coder writes backward in
place, because the LTPF ends after the coder has begun.

.. include:: mdct.rst

.. include:: sns.rst

.. include:: tns.rst

.. include:: ltpf.rst

.. include:: rate_loop.rst

.. include:: coder.rst
