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


def main(argv):
    # Exit 0 with the reason when KEY is listed, 1 when it is not
    if len(argv) != 2:
        print('usage: pending.py KEY')
        return 2
    items = open_items()
    if argv[1] not in items:
        return 1
    print(f'open  {argv[1]}: listed as pending ({items[argv[1]]})')
    return 0


if __name__ == '__main__':
    import sys
    sys.exit(main(sys.argv))
