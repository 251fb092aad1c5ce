var first: 0..4095; second: 0..4095; third: 0..4095;
startstate begin first := 0; second := 0; third := 0; end;
rule "first" true ==> begin first := (first + 1) % 4096; end;
rule "second" true ==> begin second := (second + 1) % 4096; end;
rule "third" true ==> begin third := (third + 1) % 4096; end;
