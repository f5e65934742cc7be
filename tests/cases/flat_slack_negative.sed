# a flat timing report whose worst register hold slack at the fast corner is negative
s/^\(registers hold at fast: worst slack \)[0-9.]*/\1-3.0/
