  task automatic run_health_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      default: found = 1'b0;
    endcase
  endtask
