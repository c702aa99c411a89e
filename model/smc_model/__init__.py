from .crc import crc32_bits, crc32_bytes, crc32_update, frame_crc, lane_crc
from .fold import FoldingController, run_folding
from .frame import Frame, Header, crc_ok, from_lanes, receive_verdict, to_lanes
from .lane import (DIAG_HEADER, MARKER, SKIP, LaneParser, LaneTransmitter, Scrambler, align,
                   delay_bits, receive, transmit)
from .transactions import CAS, FAA, READ, RMW, Memory, Request, Response, apply, run_in_order
from .txlog import LogChecker, check_file
