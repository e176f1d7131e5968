# ends the report in the middle of its eighth path, as a run stopped while writing it would
/^Startpoint:/ { paths++ }
paths == 8 && /data arrival time/ { exit }
{ print }
