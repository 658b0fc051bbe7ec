# ===========================================================================
# pending.py : open items listed in signoff/pending
# ===========================================================================

from pathlib import Path

PENDING = Path(__file__).resolve().parents[1] / 'signoff' / 'pending'


def open_items(path=PENDING):
    # Key of every row; a missing file lists nothing
    items = {}
    if not Path(path).exists():
        return items
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        key, _, reason = line.partition(' ')
        items[key] = reason.strip()
    return items
