#!/usr/bin/env python3
"""Write tests/cases/known_answers.json from the reference model."""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gbx_model import (  # noqa: E402
    SKIP_PAYLOAD, SYNC_PAYLOAD, TX_STATE_BASE, TYPE_STATE, TransmitLink,
    diagnostic_payload, metaframe_crc, scramble)

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "known_answers.json"


def scrambler_answer():
    state = TX_STATE_BASE
    output, after = scramble(state, 0)
    return {
        "state_before": f"{state:015X}",
        "payload_in": f"{0:016X}",
        "payload_out": f"{output:016X}",
        "state_after": f"{after:015X}",
    }


def crc_answer():
    length = 128
    payloads = [SYNC_PAYLOAD, TYPE_STATE << 58, SKIP_PAYLOAD]
    payloads += list(range(3, length - 1))
    payloads.append(diagnostic_payload(1, 1, 0))
    return {
        "metaframe_length": length,
        "positions": {
            "0": "sync word",
            "1": "scrambler-state word, state field taken as zero",
            "2": "skip word",
            "3-126": "data words, payload bits 63:0 equal to the position",
            "127": "diagnostic word, bits 33:32 = 2'b11",
        },
        "crc32_field": f"{metaframe_crc(payloads):08X}",
    }


def transmit_answer():
    link = TransmitLink(lanes=2, length_log2=7, link_up=False)
    words = [link.pull(0) for _ in range(4)]
    return {
        "lane": 0,
        "ltx": 128,
        "link_up": False,
        "words": [f"{word:017X}" for word in words],
    }


def main():
    answers = {
        "generated_by": "model/make_known_answers.py from the reference model; "
                        "regenerate rather than edit",
        "format": "hexadecimal, most significant digit first; 67-bit words "
                  "are bit 66 inversion, 65:64 framing, 63:0 payload",
        "scrambler": scrambler_answer(),
        "crc32": crc_answer(),
        "transmit_after_restart": transmit_answer(),
    }
    text = json.dumps(answers, indent=2) + "\n"
    if "--check" in sys.argv:
        if OUTPUT.read_text() != text:
            sys.exit(f"{OUTPUT} differs from the model")
        return
    OUTPUT.write_text(text)


if __name__ == "__main__":
    main()
