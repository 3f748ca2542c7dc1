"""Bit-exact reference model of the acquisition engine.

The model takes the raw FE samples and the AXI writes of a test script and gives the report words that the
engine sends with rpt_ready held high. It is transaction level: a dwell runs its passes in order, each block is
read out right after its last pass, and report words come out in the order of the stream. Timing (pass length,
hold cycles) is not modelled. The signal module builds FE streams from the signal definitions on its own code
path, so it can check the replica side.
"""

from .constants import *  # noqa: F401,F403
from .engine import Engine, decode_word, partition_address, l1c_lag  # noqa: F401
