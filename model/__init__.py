"""Bit-exact model of the transmit up-converter.

link: link words, the deframer and impairments. arith: the integer arithmetic of
the datapath. duc: the Upconverter from register writes and link words to DAC
samples. playback: the playback and capture RAMs and the DAC samples per tx
cycle. power: the power meter, the over-power protection and its gate, from
the tap streams.
"""
