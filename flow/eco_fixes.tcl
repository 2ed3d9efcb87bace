# edits of the current round, as plain commands; the last line returns the touched nets
list
