# ==============================================================================
# own_report.py : closing lines of the report of a check of the project's own
# ==============================================================================
"""Every own check ends its report with one MISS line for each item that
failed and one END line:

    MISS  ITEM FIGURE UNIT        (FIGURE and UNIT are '-' where the item has none)
    END  CHECK VERDICT N misses

A check writes them only when it has judged every item, so a report without
its END line is a check that did not run to its end. own-checks compares
them with the row of tb/pending that lists the check (scripts/listed_miss.py).
"""


def closing(check, misses):
    """Lines that close the report of `check`; `misses` holds item names or
    (item, figure, unit) tuples, in the order found."""
    lines = []
    for miss in misses:
        item, figure, unit = miss if isinstance(miss, tuple) else (miss, None, None)
        item = "_".join(str(item).split())
        figure = "-" if figure is None else figure
        lines.append(f"MISS  {item} {figure} {unit or '-'}")
    lines.append(f"END  {check} {'FAIL' if misses else 'PASS'} {len(misses)} misses")
    return lines
