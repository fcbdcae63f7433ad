middle
spare_000_tie
