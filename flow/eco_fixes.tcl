# hand edits of the current round, as plain commands; the stage finds the cells and nets that they change
